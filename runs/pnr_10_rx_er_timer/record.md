# Place and route of the update image with the RX_ER and replay timer mends

The update image of release 1.5 carries the receive MAC's RX_ER mend, the replay timer's mend
after a zero and ID 0x5EED0106 (run record "RX_ER on a preamble byte of another value, and the
replay timer after a zero"). It is placed and routed anew on the declared list, committed seed 1
and then 2, 3 and 4. No ECO or netlist patch was made. Every run uses the options of `make pnr`
(`--placer static`, router1, the core reset on a global network, no allow option), one core each
and four side by side.

## Runs

| Run | Commit | Seed | rx_clk | tx_clk | sram_clk | core_clk | sram to core (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | bbbfc4a | 1 | 200.0 | 191.5 | 163.9 | 100.5 | 5.54 | all met, committed seed |
| 1 | bbbfc4a | 2 | 187.4 | 193.2 | 180.7 | 106.3 | 5.47 | all met |
| 1 | bbbfc4a | 3 | 200.8 | 188.5 | 156.6 | 99.3 | 4.29 | core missed |
| 1 | bbbfc4a | 4 | 185.8 | 193.4 | 164.7 | 114.2 | 5.33 | all met |
| 2 | 9e8dd12 | 1 | 195.1 | 194.7 | 172.4 | 106.3 | 5.07 | all met, committed seed |
| 2 | 9e8dd12 | 2 | 167.9 | 182.2 | 176.3 | 101.8 | 4.72 | all met |
| 2 | 9e8dd12 | 3 | 200.1 | 198.6 | 178.0 | 108.0 | 4.59 | all met |
| 2 | 9e8dd12 | 4 | 192.5 | 151.7 | 159.5 | 102.4 | 4.98 | all met |

No run had a hold violation, and every crossing of every run stays within its bound (core to rx
or tx at most 4.82 ns in run 2). Run 2 used 50,119 LUT4 positions, 39,206 flip-flops and 156 block
RAMs, against 50,136, 39,237 and 156 for release 1.4. Placement took 185 to 227 s a seed and
routing 202 to 307 s.

Run 1 was made in the working checkout from the synthesis of bbbfc4a, which the release build of
c031380 repeated to the same figures (only testbench files differ). Its committed seed met core_clk
by 0.05 ns and seed 3 missed at 99.3 MHz, both on the lane path that leads every seed since
release 1.3. That build also showed the collector at 2,860 LUT4 alone, above its locate limit of
2,851, so the replay timer lost its change comparison (32 flip-flops and its comparator) and run
2 followed. The build of c031380 ran every step (15 passed; `pnr-seeds` failed on seed 3, and its
`ooc` step passed because the collector stayed within the 3,000 packed cells of `feed-ooc`); it is
not a release, and its folder was not kept.

Run 2 is the `pnr-seeds` step of the release 1.5 build. Every seed meets every clock, hold and
crossing bound. Worst paths:

    core_clk  100.0  106.3  PASS  9.41 lanes[2].search.work_TRELLIS_FF_Q_32.Q -> lanes[2].search.plan_counts_TRELLIS_FF_Q_9.DI   (seed 1)
    sram_clk  150.0  172.4  PASS  5.80 banks.bank_side[0].controller.word_index_..._TRELLIS_FF_Q.Q -> banks.bank_side[0].controller.select_offset_TRELLIS_FF_Q_1.DI   (seed 1)
    core_clk  100.0  101.8  PASS  9.82 lanes[3].search.take_context_TRELLIS_FF_Q_3.Q -> lanes[3].search.inflight_fifo.entries.0.2$DPRAM_COMB3.WRE   (seed 2)
    core_clk  100.0  102.4  PASS  9.77 lanes[0].search.select_code_TRELLIS_FF_Q.Q -> lanes[0].search.stage0_offset_TRELLIS_FF_Q.DI   (seed 4)
    tx_clk    125.0  151.7  PASS  6.59 clocks.pll_b_lock_LUT4_D_Z_TRELLIS_FF_LSR.Q -> host.transmit_fifo.data.0.0.CEB   (seed 4)
    rx_clk    125.0  167.9  PASS  5.96 host.receive_fifo.lengths.0.2_DO_..._TRELLIS_FF_Q.Q -> host.receive_fifo.data_q_TRELLIS_FF_Q_2.   (seed 2)
    hold violations: 0

The lane is unchanged since release 1.3. Across the eight runs here its core_clk figures range from
99.3 to 114.2 MHz on the same RTL, so a change elsewhere moves the lane's placement enough to cross
the 100 MHz line on one seed in four. Seeds 2 and 4 of run 2 are led by two other lane paths (the
take side's context into the in-flight queue's write enable, and the code select into the first
stage's offset). Seed 4's worst tx_clk path is the PLL B lock's reset term into the transmit
FIFO's block RAM clock enable, 6.59 ns of 8 ns.
