# Genome seeding accelerator

An FPGA image for the LFE5U-85F-8BG756 that seeds DNA reads against a pair FM-index held in four
external 2M x 36 ZBT SRAMs. It takes read batches over RGMII gigabit Ethernet, cuts every read
into seeds, finds each seed by backward search, searches seeds without an exact hit again with one
substitution (cases A and B), and returns the results in read order, bit-exact with the C++ model
in `model/`. The update image adds locate: seeds with at most eight occurrences return their text
positions, walked back through the sampled suffix array in the same SRAMs. The rated point is 50,000 reads of 150 bases a second at seed length 20, stride 10,
with mismatch search on. Clocks are rx 125 MHz, tx 125 MHz, SRAM 150 MHz and core 100 MHz.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | text, index rows, SRAM map, step plans, records, modes, resets, limits |
| `doc/interface.rst` | top-level ports, frames, link protocol, register map, where requests meet |
| `doc/microarchitecture.rst` | units and the streams between them |
| `doc/design_review.rst` | review cases, their fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the host link and the lookup order |
| `doc/model.rst` | the C++ model and the direct scan |
| `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` | pin and bank plan, clock and reset plan, floorplan |
| `doc/sram_timing.rst`, `doc/rgmii_timing.rst`, `doc/flash_timing.rst` | external interface timing budgets (SRAM, RGMII and MDIO, configuration flash) |
| `doc/verification.rst` | top-level testbench, scenarios and results |
| `doc/release.rst` | the release build, the flash image and the gate-level smoke test |

## Layout

`rtl/` holds the design (`common`, `host`, `ingest`, `search`, `bank`, `collect`, `top`),
`tb/` the testbenches and simulation models, `model/` the C++ model, `formal/` the Murphi models,
`constraints/` the LPF and floorplan, `flow/` the flow scripts, `mk/` the make rules of each area,
`tests/` the CI runner, the mutation table and the test inputs, and `runs/` short records of the
runs that decided something.

## Build and test

The tools are those on the build machine's PATH: Verilator 5.046, Yosys 0.69 (with `read_slang`
built in), nextpnr-ecp5 and ecppack, Icarus Verilog 13, g++ 12, Python 3, and rumur from Debian
for the protocol models. `build/` holds every output and may be a link to a cache folder.

The test command is

    make test

It runs the CI checks side by side through `tests/run_checks.py` and prints one line per check
and a final `N passed, M failed, K known misses`. On a clean clone of 0fe33f0 it took 28 min
50 s, and all 29 checks passed with no known miss, the timing check `ci-timing` among them
(`runs/ci_0fe33f0`). A check passes when make succeeds and its last count line has no failure.
Checks that fail on the current design are listed with their reason in `tests/known_misses.txt`
and reported as known misses. `.ci/run` installs what CI needs and calls
`make test` on a clean clone.

| Target | Runs |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make model-test` | model unit tests and the direct scan on small cases |
| `make top-test`, `make top-locate-test` | top-level testbench, CI scenarios without and with locate |
| `make synth`, `make pnr`, `make pack` | synthesis, place and route on the committed seed, bitstream |
| `make pnr-seeds` | place and route on four seeds |
| `make ooc` | each unit alone, out of context |
| `make model` | Murphi models of the host link, the lookup order and the walks (outside CI) |
| `make model-full` | full-size model run against the direct scan (outside CI) |
| `make top-full`, `make top-full-locate` | full-length rate runs in Verilator, locate clear and set (outside CI) |
| `make golden-bit` | release 1.0's bitstream rebuilt from its commit and checked against its digest (outside CI) |
| `make full` | every release result from the checkout (outside CI) |
| `make mutation-check` | planted faults that the checks must catch |

## Status

Release 1.0 is the build of commit b42148a (`runs/release_b42148a`): `make full` in a fresh clone
ran every release step, and 10 passed and 2 failed, both failures listed below. The RTL and
constraints of b42148a are those of cb97712 and of every later commit. Its flow differs from
cb97712 only in the committed seed and the list of seeds, and later commits change testbenches,
documents, run records and two failure messages of the flow. Figures below come from the release
build unless another run is named with them.

Met:

* The model builds the full-size index (8,000,000 bases per strand, n = 16,004,054) and agrees
  with the direct scan on all 1,404,620 seeds and 224,881 variants at L = 20, and on 650,000
  seeds and 109,103 variants at L = 21. `runs/model_full.md` measured 99.54% of reads seeded and
  1,184 words a read.
* The Murphi models of the host link and of the lookup order pass, and each of their 13 rules is
  shown necessary by a copy without it (`make model`, `doc/protocol_models.rst`), including the
  repeated command, SOFT_RESET during a waiting mode change, and one record per lookup with bank
  resets in every stage of a lookup.
* The full-length run on the full-size index answered 10,000 reads of 150 bases, all 527 batches
  equal to the model, at 157,491 reads per simulated second over 63.50 ms (L = 20, stride 10,
  mismatch on, acknowledgements 2 ms late), against the 50,000 required. Its lookup round trip
  was 25 core cycles on average and 180 at most.
* Place and route met every clock, hold too, on the committed seed 11 (rx 177.8, tx 157.3,
  sram 168.9, core 105.8 MHz) and on seeds 3 and 5 (core 106.2 and 101.8 MHz), with no allow
  option; seed 1 missed core_clk. Every crossing stayed within its bound. The bitstream packs,
  and the golden and update flash image built from it passed its 12 read-back checks.
* The top-level scenarios cover 97.4% of the lines of `rtl/` (2,622 of 2,693), against 90%. The
  gate-level smoke test passes on the synthesized netlist and matches the RTL run in all 13,306
  transmit cycles. The four-state run in Icarus shows no unknown control output after reset, on
  the RTL as written and on its Yosys conversion. Each of the four planted faults is caught.
* The top-level testbench equals the model on every record of every scenario, with resets of
  each domain alone in mid-traffic and an access in the first cycle after the tx, core and bank
  resets end (`doc/verification.rst`): all 14 scenarios at 29cca60 and the 10 CI scenarios at
  0fe33f0.
* Every port has its pin and I/O standard (`make pin-check`, `doc/pins.rst`). The RGMII, SRAM,
  MDIO and configuration flash interfaces have timing budgets, with assumed figures marked
  (`doc/rgmii_timing.rst`, `doc/sram_timing.rst`, `doc/flash_timing.rst`), and the routed design
  carries the 74-tap receive delay on every RGMII receive pin.
* Every stream between units runs through a credit link or a register pipe, and each bank has
  its own bank port beside its pins (`doc/microarchitecture.rst`, review cases T1 to T6 in
  `doc/design_review.rst`).

Open: the known issues below. Of the release steps, `pnr-seeds` fails on seed 1 (first known
issue) and `ooc` on the lane and on one seed of the host port (third known issue).

## Known issues

Each item says why it is open. Checks that fail in CI are also in `tests/known_misses.txt`, which
is empty now.

1. Place and route meets every clock on three of the seven seeds tried, not on all. Seed 1
   misses core_clk at 82.6 MHz on a path inside the seed cutter, whose shift enable the placer
   put 56 tiles from the rest of the cutter, so the release step `pnr-seeds` fails by its own
   rule, although the sign-off rule (the committed seed and one other) is met. Seeds 2, 23 and 37
   did not finish routing within 30 to 60 minutes (`runs/pnr_05_links`). The sram_clk margin of
   seeds 3 and 5 is under 0.1 ns. Place and route takes 15 to 25 minutes, so CI took 28 min 50 s
   on a clean clone of 0fe33f0 (`runs/ci_0fe33f0`), longer than the 20 minutes it aims at. router2 routes in 4
   minutes but missed timing on every seed tried.
2. The RGMII receive hold closes only on assumed figures. A fixed `DELAYG` of 74 taps on every
   receive pin moves the data back by 1.85 ns, and the budget keeps about 0.06 ns on each side
   for an insertion delay of the RXC tree between 1.3 and 2.5 ns and a tap spread of +/-10%. Both
   ranges are assumed, because nextpnr gives the global clock tree no delay (it reports 0.25 ns
   for the whole clock path) and the tap figure comes from the vendor's simulation model. The
   first board must confirm the setting by a sweep of `RX_DELAY_TAPS`. The ECP5 DDR figures in
   `doc/rgmii_timing.rst` are still quoted from a public note, not read in the data sheet. MDC
   runs at 420 ns, 20 ns above the clause 22 minimum.
3. Two units miss their out-of-context target of 133 MHz, so the release step `ooc` fails. The
   lane reaches 132.0 MHz on the output of a return queue's block RAM into the merge, and the host
   port reaches 129.6 MHz on one of its three seeds (152.7 and 153.9 MHz on the others), on the
   receive crossing's block RAM output into the command buffer. Both block RAMs are read without
   their output register. Neither path limits the whole design. The host port uses 4,162 LUT4
   against its 3,200 budget, and the lane with its rank units and return queues uses 17 block
   RAMs against 10. The whole design uses 46,507 LUT positions, 36,239 flip-flops and 152 of
   208 block RAMs (`runs/release_b42148a`).
4. The fallback boot after an interrupted update cannot be simulated here, because the
   device's configuration logic, which reads the boot address and decides between the images, has
   no model, and no image has been tried on a device. The flash guard and the update order are
   built and tested. `make flash-check` builds the golden and update image with `ecpmulti` and
   reads it back (golden at 0 pointing at the update, update at 0x400000 pointing back), and its
   damaged-image test `flash-check-bad` runs in CI. On the release bitstream it passed its 12
   checks.
5. A lost command response is now recovered. The host repeats the command with its own sequence
   number, and the device answers from the response it kept without running the command again,
   so an ERRORS or STATUS read that clears a flag loses nothing (`make model`, `make host-test`,
   top-level scenario `lost_response`). What remains is a limit of the rule: only the last
   command can be repeated, because the device keeps one response, so a host must not send a
   command behind one whose response is still missing.
6. A SOFT_RESET write is now taken while a mode change waits and acts at once, and its core bit
   resets core without waiting for the command. Only the host port testbench runs this case. No
   top-level scenario makes a bank stop answering, because the SRAM models have no such fault.
   A bank whose sram_clk has stopped cannot take its own soft reset, since the pulse crosses on
   that clock, so the core bit is then the only way out short of a board reset.
7. The SRAM models' bus contention check is off at the top level and its false reports are
   ignored in the bank testbench, because Verilator resolves the shared data net a step late.
   The minimum-delay corner of the SRAM interface is not simulated, and only bank 0's pads have
   been packed on their own (`bank-pack`).
8. The four-state run reads the RTL as written, but the Yosys conversion is kept as a second run,
   because Icarus takes an unknown condition as false and so hides an unreset register that only
   steers branches. The equivalence proof of the Icarus rewrite holds for every unit below the
   top level but proves nothing at the top level, whose change rests on the testbench.
9. After a core reset the receive crossing refuses the byte of its first open cycle, because its
   room flag is a register that leaves reset low, and a frame that starts there is lost. Only
   frames of the old link can arrive at that moment, and those are dropped anyway. The frame
   crossings keep their committed frames through a reset of their rx or tx side alone, as the
   specification now says. `host-test` checks this on both sides, and the top-level scenarios do
   not make a committed frame wait at the reset. The bank's first access after its reset is exact
   at the bank port's link buffers, and the first write into the crossing follows two cycles
   later.
10. The gate-level test is two-state and zero-delay. Besides the smoke case it runs soft resets of
    rx, tx, core and sram1 and an RXC stop (`make gate-test`), but no link fault, no timed reset
    release and no RXC stop in mid-traffic.
11. A bank port answers a lookup of zero words with no record, which would hang the lane; the lanes
    never send one. Lookups of an aborted context are still sent, and their records discarded.
    The outstanding list reaches its 32 entries only in `bank-port-test`, which holds bank 1's
    replies back and lets them through in pairs; there no 33rd lookup is taken, every record
    returns, and a bank reset with the list full gives the 33 aborted records of the 32 listed
    lookups and the one in the pick register. The case reaches into internal names of the bank
    path, and its planted faults were run once and are not kept in CI. In the top-level runs the
    list held 12 entries at most.
12. The model does not model the aborted status; the sample region, ranks and marks are checked
    only at small size; the full-size reference does not have n a multiple of 64 (the CI case
    does).
13. A lost RXC sets STATUS bit 5 until STATUS is read. The host port testbench checks the bit,
    and the top-level `resets` scenario counts the STATUS reads that see it after its RXC stop
    (exactly one) and reads it clear at the end. With the flag's set term removed the scenario
    failed, so the check was seen to fail once.
