# Place and route of the update image with the host link mends

The update image of release 1.4 carries the nine host link mends (run record "Host link faults")
and is placed and routed anew on the declared list, committed seed 1 and then 2, 3 and 4. No ECO
or netlist patch was made. Every run uses the options of `make pnr` (`--placer static`, router1,
the core reset on a global network, no allow option), one core each and four side by side.

## Runs

| Run | Commit | Seed | rx_clk | tx_clk | sram_clk | core_clk | core to sram (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 55dfea4 | 1 | 179.9 | 193.9 | 165.5 | 109.2 | 5.12 | all met |
| 1 | 55dfea4 | 2 | 185.2 | 193.6 | 172.5 | 114.7 | 4.89 | all met |
| 1 | 55dfea4 | 3 | 192.3 | 181.5 | 161.1 | 107.6 | 6.08 | all met |
| 1 | 55dfea4 | 4 | 184.1 | 127.5 | 172.0 | 109.7 | 4.38 | all met |
| 2 | 1caa874 | 1 | 183.4 | 151.2 | 159.0 | 105.9 | 4.02 | all met, committed seed |
| 2 | 1caa874 | 2 | 187.4 | 194.7 | 176.8 | 99.1 | 4.38 | core missed |
| 2 | 1caa874 | 3 | 172.9 | 197.2 | 179.9 | 109.2 | 4.53 | all met |
| 2 | 1caa874 | 4 | 194.6 | 186.2 | 164.7 | 109.3 | 5.47 | all met |

No run had a hold violation, and every crossing of every run stays within its bound (sram to
core 4.12 to 5.29 ns and core to rx or tx at most 5.20 ns in run 2). Run 2 used 50,136 LUT4
positions, 39,237 flip-flops and 156 block RAMs, against 50,017, 39,192 and 156 for release 1.3.
Placement of seed 1 took 191 s, and routing took 191 to 269 s a seed.

Run 1 was a trial of the first mends (rx and tx soft resets from a register of their own clock,
the frame FIFO's steps gated by the side reset, the MAC and MDIO resets) before the testbenches
were written. It met every clock on all four seeds.

Run 2 is the `pnr-seeds` step of the release 1.4 build. Between the two runs the transmit MAC
came to leave its reset with the FIFO's read side, the replay timer and C array decode were
mended, and the frame FIFO's free length entry became a register. That last change came from the
release build's out-of-context step at 9178143, where the host port alone missed rx_clk on seed 1
(164.77 MHz against 167): committed count, subtraction from released, commit check, then the write
pointer's next value, 6.07 ns. With the flag registered the host port reaches 208.72, 182.82 and
185.25 MHz on rx_clk.

The committed seed and seeds 3 and 4 meet every clock, hold and crossing bound, so the sign-off
rule holds. Seed 2 misses core_clk at 99.1 MHz in lane 3, on the path that leads every seed since
release 1.3: the step engine's working register, routed 2.46 ns to the walk's field logic, through
the offset table and the candidate count into the plan's count register.

    core_clk  100.0  99.1  FAIL  10.10 lanes[3].search.work_TRELLIS_FF_Q_47.Q -> lanes[3].search.plan_counts_TRELLIS_FF_Q_11.DI
    core_clk  100.0  105.9  PASS  9.44 lanes[2].search.work_TRELLIS_FF_Q_60.Q -> lanes[2].search.plan_counts_TRELLIS_FF_Q_9.DI   (seed 1)
    tx_clk    125.0  151.2  PASS  6.61 host.transmit_fifo.data.0.0.DOB4 -> host.transmit_fifo.byte_data_TRELLIS_FF_Q_4.M   (seed 1)
    hold violations: 0

The lane is unchanged since release 1.3, whose four seeds reached 101.4 to 106.9 MHz on core_clk;
run 1 reached 107.6 to 114.7 and run 2 99.1 to 109.3 on the same lane. The lane path was not
changed here. The transmit FIFO's block RAM output into its byte register is the worst tx_clk path
of seed 1 (6.61 ns) and of run 1's seed 4 (7.84 ns, 127.5 MHz), both within the 8 ns period.

Run 2's synthesis is also that of 4e7a4ff, which changes the gate-level flow only, so the release
build of that commit reused these four runs.
