# Genome seeding accelerator

An FPGA image for the LFE5U-85F-8BG756 that seeds DNA reads against a pair FM-index held in four
external 2M x 36 ZBT SRAMs. It takes read batches over RGMII gigabit Ethernet, cuts every read
into seeds, finds each seed by backward search, searches seeds without an exact hit again with one
substitution (cases A and B), and returns the results in read order, bit-exact with the C++ model
in `model/`. The rated point is 50,000 reads of 150 bases a second at seed length 20, stride 10,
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
and a final `N passed, M failed, K known misses`. On a clean clone of ed05380 it took 26 min 25 s,
and all 29 checks passed with no known miss, the timing check `ci-timing` among them
(`runs/ci_ed05380`). A check passes when make succeeds and its last count line has
no failure. Checks that fail on the current design are listed with their reason in
`tests/known_misses.txt` and reported as known misses. `.ci/run` installs what CI needs and calls
`make test` on a clean clone.

| Target | Runs |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make model-test` | model unit tests and the direct scan on small cases |
| `make top-test` | top-level testbench, CI scenarios |
| `make synth`, `make pnr`, `make pack` | synthesis, place and route on the committed seed, bitstream |
| `make pnr-seeds` | place and route on four seeds |
| `make ooc` | each unit alone, out of context |
| `make model` | Murphi models (outside CI) |
| `make model-full` | full-size model run against the direct scan (outside CI) |
| `make top-full` | full-length rate run in Verilator (outside CI) |
| `make full` | every release result from the checkout (outside CI) |
| `make mutation-check` | planted faults that the checks must catch |

## Status

Figures below come from the runs named with them. The RTL figures come from commit cb97712, whose
RTL, constraints and flow settings are those of every later commit; later commits change
testbenches, documents, run records, the list of seeds and the committed seed.

Met:

* The model builds the full-size index (8,000,000 bases per strand, n = 16,004,054) and agrees
  with the direct scan on all 1,404,620 seeds and 224,881 variants of 100,330 reads
  (`runs/model_full.md`). It measured 99.54% of reads seeded and 1,184 words a read.
* The Murphi models of the host link and of the lookup order pass, and each of their rules is
  shown necessary by a copy without it (`make model`, `doc/protocol_models.rst`), including the
  repeated command, SOFT_RESET during a waiting mode change, and one record per lookup with bank
  resets in every stage of a lookup.
* Every stream between units runs through a credit link or a register pipe, and each bank has
  its own bank port beside its pins (`doc/microarchitecture.rst`, review cases T1 to T6 in
  `doc/design_review.rst`).
* Place and route at cb97712 met every clock, hold too, on the committed seed 11 (rx 177.8,
  tx 157.3, sram 168.9, core 105.8 MHz) and on seeds 3 and 5 (core 106.2 and 101.8 MHz); seed 1
  missed core_clk (`runs/pnr_05_links`). Every crossing stayed within its bound. CI packs with
  no allow option, and its run on a clean clone of ed05380 met every clock (`runs/ci_ed05380`).
* The full-length run on the full-size index answered 10,000 reads of 150 bases, every batch
  equal to the model, at 157,491 reads per simulated second over 63.50 ms (L = 20, stride 10,
  mismatch on, acknowledgements 2 ms late), against the 50,000 required. Its lookup round trip
  was 25 core cycles on average and 180 at most (`doc/verification.rst`).
* The top-level testbench equals the model on every record of every scenario, with resets of
  each domain alone in mid-traffic and an access in the first cycle after the tx, core and bank
  resets end (`doc/verification.rst`).
* Every port has its pin and I/O standard (`make pin-check`, `doc/pins.rst`). The RGMII, SRAM,
  MDIO and configuration flash interfaces have timing budgets, with assumed figures marked
  (`doc/rgmii_timing.rst`, `doc/sram_timing.rst`, `doc/flash_timing.rst`).
* The four-state run reads the RTL as written in Icarus (`make top-xcheck`), and `make
  flash-check` builds and reads back the golden and update flash image.
* CI plants four faults drawn by `tests/mutation/draw.py` and its checks catch each.

Open: the known issues below, and release 1.0, whose `make full` from a clean clone has not been
run on this design.

## Known issues

Each item says why it is open. Checks that fail in CI are also in `tests/known_misses.txt`, which
is empty now.

1. Place and route meets every clock on three of the seven seeds tried, not on all. At cb97712
   seed 1 misses core_clk at 82.6 MHz on a path inside the seed cutter, whose shift enable the
   placer put 56 tiles from the rest of the cutter, and seeds 2, 23 and 37 did not finish routing
   within 30 to 60 minutes (`runs/pnr_05_links`). The sram_clk margin of seeds 3 and 5 is under
   0.1 ns. A place and route run takes 25 to 30 minutes, so the CI packing run takes about half an
   hour, longer than the 20 minutes CI aims at. router2 routes in 4 minutes but missed timing on
   every seed tried.
2. The RGMII receive hold closes only on assumed figures. A fixed `DELAYG` of 74 taps on every
   receive pin moves the data back by 1.85 ns, and the budget keeps about 0.06 ns on each side
   for an insertion delay of the RXC tree between 1.3 and 2.5 ns and a tap spread of +/-10%. Both
   ranges are assumed, because nextpnr gives the global clock tree no delay (it reports 0.25 ns
   for the whole clock path) and the tap figure comes from the vendor's simulation model. The
   first board must confirm the setting by a sweep of `RX_DELAY_TAPS`. The ECP5 DDR figures in
   `doc/rgmii_timing.rst` are still quoted from a public note, not read in the data sheet. MDC
   runs at 420 ns, 20 ns above the clause 22 minimum.
3. The host port was last measured alone at 3,945 LUT4 against its 3,200 budget
   (`runs/ooc_units.md`), and the host link fixes added about 150 more. The lane with its rank
   units and return queues uses 17 block RAMs against 10 and misses its out-of-context margin by
   0.9 MHz inside a rank unit. The whole design uses 46,507 LUT positions, 36,239 flip-flops and
   152 of 208 block RAMs.
4. The fallback boot after an interrupted update cannot be simulated here, because the
   device's configuration logic, which reads the boot address and decides between the images, has
   no model, and no image has been tried on a device. The flash guard and the update order are
   built and tested. `make flash-check` builds the golden and update image with `ecpmulti` and
   reads it back (golden at 0 pointing at the update, update at 0x400000 pointing back), and its
   damaged-image test `flash-check-bad` runs in CI. On the bitstream of the committed seed at
   cb97712 it passed its 12 checks.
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
   frames of the old link can arrive at that moment, and those are dropped anyway. The
   specification says that an rx reset loses the frames in the receive crossing, but the
   crossing keeps its committed frames through a reset of either side alone. The bank's first
   access after its reset is exact at the bank port's link buffers, and the first write into the
   crossing follows two cycles later.
10. The gate-level test is two-state and zero-delay. Besides the smoke case it runs soft resets of
    rx, tx, core and sram1 and an RXC stop (`make gate-test`), but no link fault, no timed reset
    release and no RXC stop in mid-traffic.
11. A bank port answers a lookup of zero words with no record, which would hang the lane; the lanes
    never send one. Its list of outstanding lookups never filled in any test (12 of 32 at most).
    Lookups of an aborted context are still sent, and their records discarded.
12. The model does not model the aborted status; the sample region, ranks and marks are checked
    only at small size; the full-size reference does not have n a multiple of 64 (the CI case
    does).
13. A lost RXC sets STATUS bit 5 until STATUS is read. The host port testbench checks the bit,
    and the top-level `resets` scenario counts the STATUS reads that see it after its RXC stop
    (exactly one) and reads it clear at the end. With the flag's set term removed the scenario
    failed, so the check was seen to fail once.
14. Release 1.0 is not built: `make full` has not been run from a clean clone of this design, and
    the line coverage, gate-level smoke test and flash image of the release were last run on the
    design before the links (98.5% of lines then).
