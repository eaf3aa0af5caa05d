# Genome seeding accelerator

An FPGA image for the LFE5U-85F-8BG756 that seeds DNA reads against a pair FM-index held in four
external 2M x 36 ZBT SRAMs. It takes read batches over RGMII gigabit Ethernet, cuts every read into
seeds, finds each seed by backward search, searches seeds without an exact hit again with one
substitution (cases A and B), and returns the results in read order, bit-exact with the C++ model
in `model/`. The update image adds locate: seeds with at most eight occurrences return their text
positions, walked back through the sampled suffix array in the same SRAMs. The rated point is
50,000 reads of 150 bases a second at seed length 20, stride 10, with mismatch search on. Clocks
are rx 125 MHz, tx 125 MHz, SRAM 150 MHz and core 100 MHz.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | text, index rows, SRAM map, step plans, records, modes, resets, limits |
| `doc/interface.rst` | top-level ports, frames, link protocol, register map, where requests meet |
| `doc/microarchitecture.rst` | units and the streams between them |
| `doc/design_review.rst` | review cases, their fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the host link, the lookup order and the walks |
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

It runs the CI checks side by side through `tests/run_checks.py` and prints one line per check,
with its wall and processor time, and a final `N passed, M failed, K known misses`. A check
passes when make succeeds and its last count line has no failure. Checks that fail on the current
design are listed with their reason in `tests/known_misses.txt` and reported as known misses.
`.ci/run` installs what CI needs and calls `make test` on a clean clone.

CI synthesizes the whole design and packs it for the device (`make ci-pack`), and stops after
packing. Every packed resource must fit the device, and the same run shows the utilisation check
failing on a limit of 100 block RAMs. Placement, routing, the timing check of every clock, hold
and crossing, and the bitstream of the committed seed take about 20 minutes of one core, so they
are left to `make pack` and `make pnr-seeds`, which run outside CI and in `make full`. On a clean
clone of 953995d, `.ci/run` passed all 31 checks in 336 s (`runs/ci_953995d`), and on the slower
machine of release 1.3 CI took 18 min 55 s
(`runs/ci_a7c88a8`). The split was measured on b1fd0be (`runs/ci_time.md`), and at 2049fa7, when
the packing run also placed and routed, CI took 26 min 25 s (`runs/ci_2049fa7`).

| Target | Runs |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make model-test` | model unit tests and the direct scan on small cases |
| `make top-test`, `make top-locate-test` | top-level testbench, CI scenarios without and with locate |
| `make top-release-bad` | the comparison with release 1.0's output of `locate_clear`, on damaged copies |
| `make locate-clear-release` | release 1.0's output of `locate_clear` rewritten from commit b42148a (outside CI) |
| `make ci-pack` | synthesis and packing for the device, with the utilisation check (CI) |
| `make synth`, `make pnr`, `make pack` | synthesis, place and route on the committed seed with its timing report, bitstream (place and route outside CI) |
| `make pnr-seeds` | place and route on four seeds (outside CI) |
| `make rgmii-delay-check`, `make reset-route-check` | receive delay setting and core reset release in the routed design of the committed seed (outside CI) |
| `make ooc` | each unit alone, out of context |
| `make model` | Murphi models of the host link, the lookup order and the walks (outside CI) |
| `make model-full` | full-size model run against the direct scan (outside CI) |
| `make top-full`, `make top-full-locate` | full-length rate runs in Verilator, locate clear and set (outside CI) |
| `make search-test`, `make search-locate-test` | lane testbench, every case with its planted lanes, or the locate runs alone |
| `make golden-bit` | release 1.0's bitstream rebuilt from its commit and checked against its digest (outside CI) |
| `make full` | every release result from the checkout (outside CI) |
| `make mutation-check` | the drawn faults of `tests/mutation/mutants.tsv`, each of which its check must catch |

## Status

Release 1.6 is the build of commit 973cb4f (`runs/release_973cb4f`). It is release 1.5's update
image with one more host link case mended at its cause: RX_ER on the byte in the SFD's place is
counted as an FCS error whatever value that byte carries, and the frame behind it is measured from
its first byte (`runs/rx_er_sfd.md`). Its ID is 0x5EED0107, and it is placed and routed anew
(`runs/pnr_11_rx_er_sfd`). No ECO or netlist patch was made, so no such script is kept. `make full`
ran every release step in a fresh clone, and 15 of 16 passed in 36 min. The failed step is
`pnr-seeds`, where seed 4 misses sram_clk at 148.0 MHz, while the committed seed and seeds 2 and 3
meet every clock, so the sign-off rule holds (known issue 21). Later commits change documents, run
records and the host port testbench only, whose eleven more receive cases pass on the same RTL.
Release 1.0, the build of b42148a (`runs/release_b42148a`), stays the golden image and carries all
nine faults that release 1.4 mends, both cases that release 1.5 mends and the case that release 1.6
mends (known issue 18). The release target rebuilds its bitstream from that commit and checks it
against the release 1.0 build. Figures below come from the release 1.6 build unless another run is
named with them.

Met:

* The model builds the full-size index (8,000,000 bases per strand, n = 16,004,054) and agrees with
  the direct scan on every seed and variant at L = 20 and 21, with locate clear and set, every
  located position included (`make model-full`, figures in `runs/model_full.md`, at 7f2852f, and
  repeated in the release 1.6 build). A read carries 20.9 located occurrences, a walk takes 7.49
  steps on average and 15 at most, and a read costs 3,326 words, 39.6% of the four banks at 50,000
  reads a second.
* The Murphi models of the host link, the lookup order and the walks pass, and each of their 23
  rules is shown necessary by a copy that fails on the property the rule protects. The walk model
  follows the revision 5 lane, two contexts walking on their own lookups (`make model`,
  `doc/protocol_models.rst`, `runs/walk_model_rev5.md`).
* The full-length runs on the full-size index answered 10,000 reads of 150 bases, all 527 batches
  equal to the model, with a testbench host whose every acknowledgement waits 2 ms (no early or
  lowered acknowledgement in either run): 121,693 reads per simulated second with locate clear and
  66,835 with locate set at B = 5 (L = 20, stride 10, mismatch on), against the 50,000 required and
  the 60,000 aimed at, the same figures as releases 1.3 to 1.5. With locate the lookup round trip was 33
  core cycles on average and 337 at most (25 and 131 without), a walk of one occurrence took 2,010
  cycles from its start to its position, and the peaks were all 16 contexts of a lane walking, 107 of 128 words of a return
  queue, 2,030 of 2,048 records of the completion buffer and 4,078 of 4,096 records of the replay
  ring, which bounds both runs (second known issue). The revision 4 lane gave 66,937 and 121,690
  with the same host (`runs/rate_true_2ms.md`).
* Place and route of the update image meets every clock, hold too, on the committed seed 1 and on
  seeds 2 and 3 of the declared list, with no allow option, so the sign-off rule (the committed seed
  and one other) holds: rx 183.1, tx 154.0, sram 155.7 and core 110.5 MHz on seed 1, and core 100.9
  and 105.2 MHz on seeds 2 and 3. Seed 4 misses sram_clk at 148.0 MHz (known issue 21,
  `runs/pnr_11_rx_er_sfd`). Every crossing of every seed stays within its bound, the longest sram to
  core path at 4.47 to 5.11 ns. The design uses 50,053 LUT4 positions, 39,206 flip-flops and 156
  block RAMs. The update bitstream packs. Release 1.0's bitstream, rebuilt from b42148a in a
  worktree, has the routed checksum (0xd5c3fcd3) and the digest of the release 1.0 build, and the
  flash image of the two, release 1.0 as golden at 0 and release 1.6 as update at 0x400000, passed
  its 12 read-back checks. The receive pins carry their 74-tap delay, and the core reset's release
  takes 6.866 ns of the 10 ns period in the routed design (tree delay assumed).
* Every unit meets its clocks alone, about a third above their own, on every seed that the `ooc`
  step runs: the lane 136.65, 147.54 and 137.08 MHz on seeds 1 to 3, the host port 153.9, 144.8 and
  146.5 MHz on core_clk and 194.4, 192.6 and 191.7 MHz on rx_clk (tx_clk above 192 MHz), the rank
  unit 228.7, the bank port 162.9, the SRAM controller 230.5 (at 200), the cutter 178.8, the prefix
  table 189.8 and the collector 152.4 MHz.
* The top-level scenarios cover 97.4% (2,939 of 3,016) of the lines of `rtl/`, against 90%, and
  every record of every CI scenario equals the model (`doc/verification.rst`). The host port
  testbench (628 checks) and three top-level scenarios (`side_resets`, `replay_timeout_one`,
  `replay_timeout_write`) cover the nine host link faults of release 1.3, and each of them failed on
  release 1.3's RTL (`runs/host_link_faults.md`). Seven RX_ER cases of the host port testbench and
  the scenario `replay_timeout_zero` cover release 1.4's two cases, and each failed on release 1.4's
  RTL (`runs/rx_er_zero_timer.md`). Twelve checks of RX_ER in the SFD's place and of a frame
  measured behind RX_ER failed on release 1.5's receive MAC, among 19 new cases that all pass now,
  and eleven more cases of false carrier, carrier extension and long preambles pass and each fail on
  a planted receive MAC (`runs/rx_er_sfd.md`). `make top-all` passed all 26 scenarios on 973cb4f.
  The gate-level smoke test with locate at B = 5 passes on the synthesized netlist and matches the
  RTL run in all 14,377 transmit cycles, and so does its resets run (17,946 cycles). The four-state
  run (`top-xcheck`) passes on the RTL and the netlist (31 checks each, both planted unknowns
  caught).
* The lane testbench (`make search-test`, 38 runs) follows each bank's lookup queue, the pick, the
  return space and every context's owed records in every cycle, runs the review cases WS-2 (two
  first walk steps of 26 words picked at one bank in consecutive cycles with 52 words free) and WS-4
  (located exact seeds of 2 to 8 occurrences with their interval in the header, one-mismatch seeds
  with several variants), bank resets during walks of every lookup kind and the walk model's twelve
  directed cases, and rejects eight planted faults. The nine planted faults of `make
  mutation-check`, three of them drawn from the revision 5 walk path, are each caught.
* CI (`.ci/run`) on a clean clone of 953995d, the release commit with its records and the added
  receive cases, passed all 31 checks in 336 s (`runs/ci_953995d`). CI packs the design without
  placing it, and place and route, timing and the bitstream run in `make pack`, `make pnr-seeds` and
  the release.
* The rank units (887 and 810 LUT4 against 900), the collector (2,837 against 2,851; 2,848 in
  release 1.4) and every block RAM count are within their locate limits (`runs/locate_growth.md`,
  `runs/rx_er_zero_timer.md`).
* ID reads 0x5EED0107 (bit 8 locate, image revision 7), checked at the end of every top-level locate
  scenario. `locate_clear` equals release 1.0's output kept in
  `tests/cases/top/locate_clear_release_1_0.txt`. The four-state run reads every lane line as
  written; no line of the lane has a form of its own for Icarus.
* Every port has its pin and I/O standard (`make pin-check`, `doc/pins.rst`). The RGMII, SRAM, MDIO
  and configuration flash interfaces have timing budgets, with assumed figures marked
  (`doc/rgmii_timing.rst`, `doc/sram_timing.rst`, `doc/flash_timing.rst`), and the routed design
  carries the 74-tap receive delay on every RGMII receive pin.

Open: the known issues below. Every release step passed except `pnr-seeds`, whose seed 4 misses
sram_clk (known issue 21).

## Known issues

Each item says why it is open. Checks that fail in CI are also in `tests/known_misses.txt`, which
is empty now.

1. The lane's own logic (the lane less its two rank units) takes 5,855 LUT4 out of context against
   its limit of 5,608 (7,552 less 887 and 810 for the rank units), 14.8% above release 1.0's 5,099,
   and the whole lane 7,552 against 7,410 (`runs/locate_growth.md`, commit 4d1f76e). This is the
   third structure and the best of the three: release 1.1's walk slots in registers took 8,616
   (own logic 6,910), revision 4's slots in LUT RAM with walk heads 8,298 (6,601), and revision 5,
   with walks on the contexts' own lookups and no slots, 7,552 (5,855). It is kept because it is
   the smallest and meets 133 MHz alone on every seed (136.65, 147.54, 137.08 and 143.02 MHz on
   seeds 1 to 4) and the rate. What limits it, measured part by part: the position store and
   located finish (247 LUT4), the walk's lookup forming (196, mostly the offset table and the
   walk's count and word forming) and the walk's engine states (97), where review case WS-1 left
   about 74 for the whole walk path. Five savings measured on an unsimulated copy would take the
   own logic to about 5,572, 36 under the limit, and the largest of them (190 LUT4, record lengths
   taken from the reservations) needs the bank ports to answer an unserved lookup with its full
   length of aborted words, an interface change that was not built.
2. The rate with locate is bounded by the replay ring of 4,096 records against the 2 ms
   turnaround: a read leaves 29.2 records with locate, so the ring holds about 140 reads, 2.1 ms of
   results at the measured rate. Any lane keeps about 67,000 reads a second with this ring, above
   the 50,000 required and the 60,000 aimed at. Revision 5 and revision 4 give the same rate
   with this host within 0.2% (66,835 and 66,937), so the runs do not show which of the lanes
   would go faster with a larger ring; the revision 5 lane had all 16 contexts of a lane walking at
   its peak. The earlier rated figures (157,473 and 85,987 reads a second in release 1.2) came from
   a host whose resend request acknowledged early and modelled about 500 us.
3. The RGMII receive hold closes only on assumed figures. A fixed `DELAYG` of 74 taps on every
   receive pin moves the data back by 1.85 ns, and the budget keeps about 0.06 ns on each side
   for an insertion delay of the RXC tree between 1.3 and 2.5 ns and a tap spread of +/-10%. Both
   ranges are assumed, because nextpnr gives the global clock tree no delay and the tap figure
   comes from the vendor's simulation model. The first board must confirm the setting by a sweep
   of `RX_DELAY_TAPS`. The ECP5 DDR figures in `doc/rgmii_timing.rst` are still quoted from a
   public note, not read in the data sheet. MDC runs at 420 ns, 20 ns above the clause 22 minimum.
   The core reset's release is bounded with an assumed tree delay of 2.2 ns (`doc/clocks.rst`).
4. The host port uses 4,208 LUT4 against its 3,200 budget (4,261 in release 1.3). Its registered
   handshake and flash count (39a691d, 126b411) took the host port's paths out of every seed's
   worst list and added 75 LUT4 (`runs/host_refusal.md`).
5. The lane's core_clk margin is thin and moves with the rest of the design. Every seed of the
   release 1.6 build meets core_clk (100.9 to 112.6 MHz, 110.5 on the committed seed), but seed 2
   meets it by under 1% at 100.9 MHz, the layout of bbbfc4a, which differed from release 1.5 only in
   the replay timer, missed on seed 3 at 99.3 MHz, and release 1.4's seed 2 reached 99.1 MHz on the
   same path. The worst core path of most seeds runs from a lane's working registers into its plan's
   count register, which the walk's count mask joins beside the search's (8.88 to 9.91 ns in the
   release 1.6 build, 8.76 to 10.07 ns in the eight runs of `runs/pnr_10_rx_er_timer`). The lane is
   unchanged since release 1.3. Registering the offset table's fields as the walk's index is written
   is the fix we would try first; it was not made.
6. The fallback boot after an interrupted update cannot be simulated here, because the
   device's configuration logic, which reads the boot address and decides between the images, has
   no model, and no image has been tried on a device. The flash guard and the update order are
   built and tested. `make flash-check` builds the flash image with `ecpmulti` from release 1.0's
   rebuilt bitstream as golden and this checkout's as update, and reads it back (golden at 0
   pointing at the update, update at 0x400000 pointing back). Its damaged-image test
   `flash-check-bad` runs in CI. A host tells the images apart by ID (0x5EED0001 golden,
   0x5EED0102 release 1.1, 0x5EED0103 release 1.2, 0x5EED0104 release 1.3, 0x5EED0105 release
   1.4, 0x5EED0106 release 1.5, 0x5EED0107 release 1.6, each with the locate bit 8 in the
   update).
7. A lost command response is recovered: the host repeats the command with its own sequence
   number, and the device answers from the response it kept without running the command again.
   Only the last command can be repeated, because the device keeps one response, so a host must
   not send a command behind one whose response is still missing.
8. A SOFT_RESET write is taken while a mode change waits and acts at once, and its core bit
   resets core without waiting for the command. Only the host port testbench runs this case. No
   top-level scenario makes a bank stop answering, because the SRAM models have no such fault.
   A bank whose sram_clk has stopped cannot take its own soft reset, since the pulse crosses on
   that clock, so the core bit is then the only way out short of a board reset.
9. The SRAM models' bus contention check is off at the top level and its false reports are
   ignored in the bank testbench, because Verilator resolves the shared data net a step late.
   The minimum-delay corner of the SRAM interface is not simulated, and only bank 0's pads have
   been packed on their own (`bank-pack`).
10. The Yosys conversion is kept beside the four-state run (`top-xcheck`), because Icarus takes an
    unknown condition as false and so hides an unreset register that only steers branches.
11. After a core reset the receive crossing refuses the byte of its first open cycle, because its
    room flag is a register that leaves reset low, and a frame that starts there is lost. Only
    frames of the old link can arrive at that moment, and those are dropped anyway. The frame
    crossings keep their committed frames through a reset of their rx or tx side alone.
12. The gate-level test is two-state and zero-delay. Besides the smoke case, which runs with
    locate at B = 5, it runs soft resets of rx, tx, core and sram1 and an RXC stop, but no link
    fault, no timed reset release and no RXC stop in mid-traffic.
13. A bank port refuses a row lookup of no words with a one-word aborted record, so its seed ends
    aborted; only `bank-port-test` sends one, since the lanes never do, and its wait in the pick
    register across a bank reset is not exercised. A host cannot tell such a refusal from a bank
    reset abort, since both count in SEEDS_ABORTED.
14. The model does not model the aborted status, during a search or a walk; the testbench takes
    an aborted header in place of the model's records only in scenarios that allow it. The
    full-size reference does not have n a multiple of 64 (the CI case does). A sample number
    beyond the loaded samples, which only a damaged index gives, returns undefined data.
15. Lane testbench limits: the four walking contexts at the heads of all four bank queues are
    reached only with the links' credits held by the testbench and a rule that gives the fullest
    held bank a credit after 100 idle cycles, in one cycle of one run. The planted lane that frees
    an aborted context at once is caught only when its aborted header comes within the cut
    record's remaining words (at the first of three resets). Walk model case 10 reaches 16 queued
    lookups, one a context, not the model's 30, and case 4's aborted header written before the
    second aborted record is counted, not failed, since the interface allows it. The testbench's
    queue following reads the lane's engine state constants and lookup plan fields, so a rename
    breaks it loudly. The walk model has two contexts; three did not finish in ten minutes.
16. CI does not place, route or time the design. Place and route of the committed seed takes
    about 20 minutes of one core on the machine of release 1.3 and 8 on that of release 1.4, and
    router2, the threaded router, missed three clocks on the committed seed (`runs/ci_time.md`). A
    change that breaks routing or timing is found by `make pack` or `make pnr-seeds` outside CI and
    by the release.
17. The crossing check reads nextpnr's longest path of each pair of clocks, so an unbounded reset
    assertion path can hide the Gray pointers' delays. This happened on seed 1 of run 2
    (`runs/pnr_08_revision5`), and the bank views now take the core reset from a register of their
    own bank; other reset assertions into sram_clk (bank soft resets) could still become the
    longest path of a seed. A check of each crossing's own paths in the routed netlist was not
    written.
18. The golden image is release 1.0 as released and carries all nine host link faults that release
    1.4 mends: a core reset meeting a frame on the wire sends garbage with a good FCS and loses the
    new link's status frame, a core reset cuts a management frame, RX_ER in the preamble or on the
    SFD is ignored, the receiver can start inside a frame after an rx reset or an RXC loss, an rx
    reset can count an FCS error, an rx or tx soft reset that lands on a clock edge can split a
    frame crossing's count, REPLAY_TIMEOUT = 1 resends the oldest frame without end, a
    REPLAY_TIMEOUT written while the timer is stopped never starts it, and unaligned addresses
    inside the C arrays reach the array words. It also carries both cases that release 1.5 mends:
    RX_ER on a preamble byte of another value than 0x55 or 0xD5 drops the frame without a count, and
    a timer that REPLAY_TIMEOUT = 0 masked fires on its old count once a new value is written. It
    also carries the case that release 1.6 mends: RX_ER on the byte in the SFD's place with another
    value than 0xD5 drops the frame without a count. A host that falls back to the golden image
    should avoid soft resets of rx, tx and core during traffic and REPLAY_TIMEOUT values below 2,
    and should write a new REPLAY_TIMEOUT only while no result frame waits for its acknowledgement.
19. Limits of the tests of those faults. Fault 6 (a soft reset landing on a clock edge) cannot show
    in a zero-delay simulation, so it is tested by an assertion that every rx and tx soft reset
    falls on an edge of its own clock. That assertion was seen to fail on release 1.3's RTL only,
    and no planted copy keeps it tested in CI; it requires one checked fall for each side that was
    reset, not one for each request. The host port testbench's rx reset case shows its fault only
    where the reset ends inside the outer frame's junk, so it uses gaps of 37 and 41 byte times
    found by a sweep; its held-reset variant does not depend on the gap. The routes of the rx and tx
    resets to their flip-flops' reset pins are not timed, as before; a kept crossing count takes the
    side reset into its enable as a plain, timed input. That a replay timer stands at zero only
    while the timeout is zero, on which the timer's restart after a zero rests, is argued from its
    restart terms and not asserted. `replay_timeout_zero` saw the resend 316.0 us after the write
    against its limit of 319.8 us. The cases in the SFD's place cannot put 0x55 or 0xD5 right behind
    the byte with RX_ER, because frames to the device begin with 0x02 and broadcast frames with
    0xFF. No case sends several bytes with RX_ER in a row, more preamble bytes and an SFD behind
    RX_ER in the SFD's place, or RX_ER both ahead of and inside one frame. The stray-byte frames
    always fail their FCS, so their count shows only that their length reached 64 bytes. The count
    check of 0xD5 with RX_ER as the first byte and most of the new checks that a frame is not
    answered were not seen to fail. RXD under false carrier and carrier extension is always 0x0E and
    0x0F, and the false carrier cases with an idle gap fail only on a receive MAC that keeps the
    error for good.
20. Where a frame begins behind RX_ER is set by a rule, because RXD carries no data under RX_ER. A
    64-byte frame whose SFD and first destination byte both carry RX_ER is measured from its second
    destination byte, 63 bytes, and is dropped without a count, and so is a 64-byte frame whose
    first destination byte reads 0x55 or 0xD5 behind RX_ER in the SFD's place. A frame longer than
    1,518 bytes is dropped without a count whatever its FCS and RX_ER, which the interface does not
    state.
21. Seed 4 of the release 1.6 build misses sram_clk at 148.0 MHz, 0.09 ns short. Its worst path runs
    from bank 1's soft reset `pending` register in the clock and reset block, placed 2.84 ns of
    route away from the bank, into the SRAM controller's `write_go` and a select register's enable.
    The committed seed's sram_clk is 155.7 MHz, led by the controller's own load crossing path, and
    release 1.5's seeds gave 159.5 to 178.0 MHz, so the margin moves with the placement. Placing
    each bank's `pending` register beside its controller, by floorplan or in the bank path, is the
    fix we would try first; it was not made (`runs/pnr_11_rx_er_sfd`).
