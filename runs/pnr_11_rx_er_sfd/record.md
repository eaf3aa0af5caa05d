# Place and route of the update image with the RX_ER mend in the SFD's place

The update image of release 1.6 carries the receive MAC's mend for RX_ER in the SFD's place and
ID 0x5EED0107 (run record "RX_ER on the byte in the SFD's place"). It is placed and routed anew on
the declared list, committed seed 1 and then 2, 3 and 4, as the `pnr-seeds` step of the release
1.6 build of 973cb4f. No ECO or netlist patch was made. Every run uses the options of `make pnr`
(`--placer static`, router1, the core reset on a global network, no allow option), one core each
and four side by side. Routing took 170 to 252 s a seed.

| Seed | rx_clk | tx_clk | sram_clk | core_clk | sram to core (ns) | Result |
|---|---|---|---|---|---|---|
| 1 | 183.1 | 154.0 | 155.7 | 110.5 | 4.71 | all met, committed seed |
| 2 | 189.6 | 191.8 | 182.1 | 100.9 | 4.59 | all met |
| 3 | 189.2 | 194.7 | 170.9 | 105.2 | 4.47 | all met |
| 4 | 184.7 | 192.9 | 148.0 | 112.6 | 5.11 | sram_clk missed |

The committed seed and seeds 2 and 3 meet every clock, hold and crossing bound, so the sign-off
rule holds. No seed had a hold violation, and every crossing of every seed stays within its
bound (core to rx or tx at most 4.97 ns, sram to core at most 5.11 ns against 6.67 ns). The
design uses 50,053 LUT4 positions, 39,206 flip-flops and 156 block RAMs, against 50,119, 39,206
and 156 in release 1.5. Worst paths:

    rx_clk    125.0  183.1  PASS  5.46 host.pins.rx_byte_TRELLIS_FF_Q_3.Q -> host.receive.fcs_error_..._TRELLIS_FF_Q.DI   (seed 1)
    tx_clk    125.0  154.0  PASS  6.49 host.transmit_fifo.read_clear.stage_TRELLIS_FF_DI.Q -> host.transmit_fifo.data.0.0.CEB   (seed 1)
    sram_clk  150.0  155.7  PASS  6.42 banks.bank_side[0].load_crossing.read_gray_TRELLIS_FF_Q.Q -> banks.bank_side[0].controller.select_offset_TRELLIS_FF_Q.LSR   (seed 1)
    core_clk  100.0  110.5  PASS  9.05 lanes[1].search.work_TRELLIS_FF_Q_36.Q -> lanes[1].search.plan_counts_TRELLIS_FF_Q_9.DI   (seed 1)
    core_clk  100.0  100.9  PASS  9.91 lanes[3].search.work_TRELLIS_FF_Q_42.Q -> lanes[3].search.plan_counts_TRELLIS_FF_Q_10.DI   (seed 2)
    sram_clk  150.0  148.0  FAIL  6.76 clocks.sram_domain[1].request_sync.toggle_at_target_..._TRELLIS_FF_DI.Q -> banks.bank_side[1].controller.select_base_TRELLIS_FF_Q_9.CE   (seed 4)
    hold violations: 0

Seed 4 misses sram_clk by 0.09 ns. Its worst path starts at bank 1's soft reset `pending`
register in `clock_reset` (the cell takes its name from the pulse synchronizer beside it, and the
netlist gives its source as the `sram_domain` register block), placed at (89,29). The register
stops new reads and writes in the SRAM controller through `reset_pending`, which joins
`write_go` there at (123,49), 2.84 ns of route away, and then the select register's enable. The
other seeds lead sram_clk with the controller's own paths, the load crossing's read pointer into
the select offset (seeds 1 and 3) and the word index (seed 2). Placing each bank's `pending`
register beside its controller, by floorplan or by moving it into the bank path, is the fix we
would try first; it was not made, because this layout changes the receive MAC only.

The lane's core path leads seeds 1, 2 and 4 as in every layout since release 1.3, 100.9 to 112.6
MHz here. Seed 1's worst tx_clk path is the transmit FIFO's read-side clear into its block RAM
clock enable, 6.49 ns of 8 ns.

`placement.png` is seed 1's placement from the routed design.
