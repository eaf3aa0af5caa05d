# Place and route of the update image

The update image, which adds locate, is closed on committed seed 1, and seeds 2, 3 and 4 are the
three others that `make pnr-seeds` runs and reports. This list was fixed in `flow/pnr_seed` and
`mk/flow.mk` before any whole-design run of the update image, so no result of that image had been
seen when it was chosen, and it is not changed afterwards. Results are added below as the runs
are made.

## Runs

Every run uses the options of `make pnr` (`--placer static`, router1, the core reset on a global
network, no allow option), one core each, four side by side.

| Run | Commit | Seed | rx_clk | tx_clk | sram_clk | core_clk | Result |
|---|---|---|---|---|---|---|---|
| 1 | bbd9ec8 | 1 | 179.9 | 185.2 | 158.9 | 97.5 | core missed |
| 1 | bbd9ec8 | 2 | 179.8 | 167.8 | 169.6 | 93.2 | core missed |
| 1 | bbd9ec8 | 3 | 172.0 | 185.6 | 156.7 | 96.4 | core missed |
| 1 | bbd9ec8 | 4 | 174.3 | 190.1 | 159.5 | 105.3 | all met |
| 2 | 1776ea5 | 1 | 153.2 | 150.8 | 166.6 | 102.0 | all met |
| 2 | 1776ea5 | 2 | 179.8 | 188.2 | 156.2 | 99.1 | core missed |
| 2 | 1776ea5 | 3 | 157.7 | 190.3 | 152.5 | 98.7 | core missed |
| 2 | 1776ea5 | 4 | 176.0 | 185.7 | 166.6 | 95.0 | core missed |
| 3 | 43a641e | 1 | 176.5 | 140.1 | 153.2 | 102.3 | all met, committed seed |
| 3 | 43a641e | 2 | 180.1 | 188.5 | 157.5 | 111.2 | all met |
| 3 | 43a641e | 3 | 170.1 | 190.5 | 159.4 | 108.9 | all met |
| 3 | 43a641e | 4 | 171.3 | 187.6 | 167.6 | 98.7 | core missed |

Run 1 is the first whole-design run of the update image, with the lane's walk slots, the locate
registers and the bank ports' sample reads. All four seeds finished routing, in 420 to 504 s after
349 to 463 s of placement, with no hold violation, and every crossing stayed within its bound (the
longest, core_clk to sram_clk, 6.15 ns on seed 3 against 6.67 ns). The design used 54,277
LUT4 positions of 83,640, 40,583 flip-flops and 156 of 208 block RAMs.

The three misses have two causes:

* Seed 1 (10.26 ns): the seed cutter's shift enable, which drives the clock enables of its two
  64-bit base registers, was placed 40 tiles from the rest of the cutter, and the record link's
  send path ran through it (`cutter.shift_LUT4_Z` at (79,81), the cutter at (54,39)). This is the
  path that limited seed 1 of release 1.0.
* Seeds 2 and 3 (10.73 and 10.38 ns): a lane's walk plan, from its plan register through the
  offset table, the symbol and mark word fields and the record length into the walk's queue entry
  in LUT RAM, nine logic levels in one cycle.

On seed 4 the worst core path is the collector forming seeds x B from the reservation link's
buffer (9.50 ns), the path that was worst on the seeds of release 1.0 that met every clock.

Fixes for run 2, all three on that evidence:

* The cutter's window takes its base a cycle after the byte, so the enable of its 128 base
  registers is a register of its own, and a seed is offered a cycle later.
* The walk plan looks up the offset's fields from its plan register and forms the lookup a cycle
  later.
* The completion buffer registers the reservation link's head before forming seeds x B, and
  takes a reservation two cycles after it appears instead of one.

Run 2 met every clock on the committed seed, and neither the cutter nor the walk plan appears
among the worst paths. Seeds 2, 3 and 4 missed core_clk on one path, 10.1 to 10.5 ns, of which
9 ns are routing. It is load link 0's send side: its credit count and send-ready register loop
through the split of the host's load stream, and the register was placed in bank 3's region
(86,39) while the count's logic sat by bank 0 (35,41) and the split at (77,19):

    banks.bank_side[3].port.quiet..._TRELLIS_FF_Q (86,39), source rtl/common/credit_link.sv
    -> (86,19) -> load_links[0].link.send_valid_LUT4_Z (77,19) -> load_send[0] (35,41)
    -> load_links[0].link.credits_next (35,41) -> banks.bank_side[0].port.quiet..._LUT4_Z (34,44)
    -> back to the register (86,39)

Synthesis named LUTs of that credit logic after a bank port net. The floorplan kept a LUT so
named in the bank whenever one of its neighbours was held there, and two such LUTs kept each
other, and the register, tied to its LUT by the packer, was pulled into the region with them.
For run 3 a LUT without a source stays in the bank only when a path of at most six such LUTs
leads to a cell that is the bank's by its source or is a link receiver. The completion buffer's
seeds x B is also two adders deep instead of three (the collector alone went from 127.8 to 142.4
MHz out of context).

Run 3 meets every clock, hold too, on the committed seed 1 and on seeds 2 and 3, so the sign-off
rule (the committed seed and one of the three others) holds, with no allow option. The floorplan
released 461 sourceless LUTs against 444 before, and the load link no longer appears among the
worst paths. Routing took 583 to 658 s after 408 to 528 s of placement. The longest crossing,
core_clk to sram_clk, was 6.27 ns on seed 4 against 6.67 ns, and no hold time was violated.

    seed 1  core_clk 102.3 MHz, 9.77 ns  lanes[2].search.returns.active... -> lanes[2].search.issue_any...
            sram_clk 153.2 MHz, 6.53 ns  banks.bank_side[0].lookup_crossing.read_gray -> controller.select_base (CE)
    seed 2  core_clk 111.2 MHz, 8.99 ns  cutter.shift... -> cutter.read_index (CE)
    seed 3  core_clk 108.9 MHz, 9.18 ns  lanes[3].search.plan_symbols_high -> lanes[3].search.queues[3] entry
    seed 4  core_clk  98.7 MHz, 10.13 ns lanes[2].search.prefix_free... (67,76) -> (116,47) -> prefix_context

Seed 4 misses on a path inside lane 2, 3.96 ns of it one route of about 50 tiles: the placer split
lane 2 into two groups at opposite sides of the die, and the picture of seed 1 shows the same
split (lane 2 in red, upper and lower left). A region per lane, or a register on the lane's
prefix choice, would be the next fix. The design used 54,220 LUT4 positions of 83,640 (65%),
40,791 flip-flops and 156 of 208 block RAMs on seed 1, against 46,507, 36,239 and 152 for
release 1.0.

![placement of seed 1, run 3](placement.png)
