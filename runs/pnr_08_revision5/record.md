# Place and route of the revision 5 update image

The update image with the revision 5 lane is closed on the declared list, committed seed 1 and
then 2, 3 and 4, unchanged. Every run uses the options of `make pnr` (`--placer static`, router1,
the core reset on a global network, no allow option), one core each and four side by side, on a
machine shared with simulations and other place-and-route runs (load average 9 to 25 on 15
cores), which stretches the wall times below.

## Runs

| Run | Commit | Seed | rx_clk | tx_clk | sram_clk | core_clk | core to sram (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 3505f9e | 1 | 195.1 | 194.2 | 124.1 | 110.5 | 5.24 | sram missed |
| 1 | 3505f9e | 2 | 187.0 | 193.1 | 145.9 | 108.5 | 6.25 | sram missed |
| 1 | 3505f9e | 3 | 197.9 | 161.9 | 160.5 | 108.8 | 6.09 | all met |
| 1 | 3505f9e | 4 | 186.2 | 194.1 | 173.4 | 104.4 | 5.84 | all met |
| 2 | 4b5c983 | 1 | 167.9 | 198.6 | 178.2 | 112.0 | 7.12 | clocks met, crossing bound missed |
| 2 | 4b5c983 | 2 | 166.9 | 147.7 | 173.2 | 102.7 | 6.51 | all met |
| 2 | 4b5c983 | 3 | 170.1 | 200.1 | 173.3 | 106.3 | 6.02 | all met |
| 2 | 4b5c983 | 4 | 167.2 | 179.5 | 167.0 | 107.3 | 6.34 | all met |
| 3 | e9d3757 | 1 | 191.6 | 193.0 | 181.7 | 103.0 | 4.86 | all met, committed seed |
| 3 | e9d3757 | 2 | 197.7 | 158.8 | 166.1 | 106.9 | 5.53 | all met |
| 3 | e9d3757 | 3 | 191.7 | 193.8 | 178.0 | 101.4 | 4.37 | all met |
| 3 | e9d3757 | 4 | 181.8 | 154.3 | 173.2 | 102.1 | 4.26 | all met |

No run had a hold violation. Run 1 used 50,037 LUT4 positions (`TRELLIS_COMB`) of 83,640, 39,184
flip-flops and 156 of 208 block RAMs on seed 1, and run 2 50,025, 39,188 and 156, against 53,030,
41,024 and 156 for the release 1.2 image. Placement took 521 to 654 s and routing 480 to 1,057 s.

Run 1 is the first whole-design run of the revision 5 lane, with release 1.2's host port. Core
met on every seed (104.4 to 110.5 MHz), and no lane path is the worst of any seed. Seeds 1 and 2
missed sram_clk on one path of the SRAM controller, in bank 0 and bank 3: the lookup crossing's
Gray compare (`request_valid`) went into the write issue decision (`write_go`), the write
crossing's pop and the select stage's enable, five LUT levels with routes of up to 2.0 ns.

    sram_clk  150.0  124.1  FAIL  8.06 banks.bank_side[0].lookup_crossing.read_gray_TRELLIS_FF_Q.Q -> banks.bank_side[0].controller.select_offset_TRELLIS_FF_Q_4.CE

Fix for run 2 (524562b): a load write no longer waits for a lookup that is still in the lookup
crossing, only for those already taken from it. Lookups and load writes never meet, since each
runs in its own mode and a mode change waits for the other to drain (`bank-test` and
`bank-port-test` pass). Run 2 also has the host port's registered handshake and flash count
(39a691d, 126b411, the run record "Host refusal path").

Run 2 meets every clock, hold too, on all four seeds, with core_clk at 112.0 MHz and sram_clk at
178.2 MHz on the committed seed, above the aims of 105 and 157 MHz. Seeds 2, 3 and 4 also stay
within every crossing bound, but seed 1 fails the core to sram bound (7.12 ns against 6.67 ns).
Its longest core to sram path is an asynchronous reset assertion: the core reset synchronizer's
output at (12,13), routed 5.80 ns across the die to the gate that combines it with bank 1's reset,
into the reset of bank 1's sram view.

    Source clocks.core_sync.stage_TRELLIS_FF_DI.Q
    routing  5.80  6.20 Net clocks.core_sync.stage_TRELLIS_FF_DI_Q (12,13) -> (100,53)
    Sink banks.bank_side[1].sram_view.stage_TRELLIS_FF_Q_1.LSR   7.12 ns

The clock plan leaves a reset's assertion unbounded, since the view's synchronizer retimes its
release. nextpnr prints only the longest path of each pair of clocks, though, so on seed 1 this
path hides the delays of the Gray pointers between core and sram, and the run fails the check as
it must. Fix for run 3 (e9d3757): each bank's views take the core reset from a core_clk register
of their own bank, cleared by the core reset and set a core cycle after it releases, so the route
across the die ends in core_clk with its 10 ns period. The four copies are kept apart with `keep`.

Run 3 is the `pnr-seeds` step of the release 1.3 build (`runs/release_e9d3757`). It meets every
clock, hold and crossing bound on all four seeds of the declared list, so `pnr-seeds` passes for
the first time in a release build. Its longest core to sram path falls to 4.26 to 5.53 ns. It used
50,017 LUT4 positions, 39,192 flip-flops and 156 block RAMs, and placement took 465 to 557 s and
routing 450 to 577 s. On the committed seed core_clk reaches 103.0 MHz, below the aim of 105 MHz,
and sram_clk 181.7 MHz, above the aim of 157 MHz. Every seed's worst core path now lies in a lane,
from the step engine's working registers into the plan's count register (`plan_counts`), which
the walk's count mask (offset table, mark group, shift) joins beside the search's:

    core_clk  100.0  103.0  PASS  9.70 lanes[3].search.work_TRELLIS_FF_Q_47.Q -> lanes[3].search.plan_counts_TRELLIS_FF_Q_10.DI
    sram_clk  150.0  181.7  PASS  5.50 banks.bank_side[2].controller.word_index_LUT4_Z_1_C_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_1.Q -> banks.bank_side[2].controller.select_offset_TRELLIS_FF_Q_2.DI
    tx_clk    125.0  193.0  PASS  5.18
    rx_clk    125.0  191.6  PASS  5.22
    hold violations: 0

The same endpoints lead on seeds 2 to 4 (9.35 to 9.87 ns). The cells between them were not
traced to their RTL lines. Registering the offset table's fields as the walk's index is written,
a cycle before the issue state reads them, is the fix we would try first toward the aim. The host port's paths are in no seed's worst list.

The placement picture of the committed seed in run 3 (`placement.png`) shows lane 0 at the bottom
left, lane 1 at the bottom right, lane 3 across the middle right, and lane 2 in a group at the
middle left with part of it at the upper right beside the collector. Lane 2 is spread, but its
paths are not the worst of any seed and every seed meets, so no region per lane was added.

