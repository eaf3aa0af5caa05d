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
RUN3_ROWS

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
RUN3_TEXT
