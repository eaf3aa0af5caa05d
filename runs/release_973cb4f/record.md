# Release 1.6 build of 973cb4f

`make full` of commit 973cb4f on the build machine (15 cores), four jobs per step and the four
lanes of steps side by side, in a fresh clone whose `build/` is linked to an empty cache folder.
It started at 05:29:40 UTC and its summary was written at 06:05:12 UTC, 36 min in all, while a
clean-clone CI run and `top-all` of the same commit shared the machine for its first 15 minutes.
The tools were Yosys 0.69+post, nextpnr-0.11.1 and Verilator 5.046. The summary ended with
`15 passed, 1 failed`. Every step ran from nothing, the golden bitstream's rebuild from b42148a
included.

| Step | Verdict | Time (s) | Figures |
|---|---|---|---|
| release-inputs | passed | 132 | synthesis, the model, the top-level testbench, the full-size cases |
| model-full | passed | 94 | direct scan agrees with the model at L 20 and 21, locate clear and set |
| model | passed | 135 | host link, lookup order and walk models without error; 23 copies without a rule fail on their own property |
| ooc | passed | 52 | every unit meets its clocks alone on every seed it runs: lane 136.65, 147.54 and 137.08, host port core 153.94, 144.78 and 146.50 and rx 194.44, 192.57 and 191.68, collector 152.4 |
| top-full | passed | 522 | 547 checks, every batch equal to the model, 121,693 reads/s over 82.17 ms, no early acknowledgement |
| top-full-locate | passed | 968 | 547 checks, every batch equal to the model, 66,835 reads/s over 149.62 ms at B = 5, no early acknowledgement |
| pnr-seeds | failed | 561 | seeds 1, 2 and 3 meet every clock, hold and crossing bound; seed 4 misses sram_clk at 148.0 MHz; seed 1 rx 183.1, tx 154.0, sram 155.7, core 110.5 MHz |
| pack | passed | 1 | bitstream of seed 1 |
| golden-bit | passed | 742 | release 1.0 rebuilt from b42148a: checksum 0xd5c3fcd3 and the release 1.0 build's sha256 |
| rgmii-delay-check | passed | 29 | `DELAYG` of 74 taps on all five receive pins of the routed design |
| reset-route-check | passed | 47 | core reset release 6.866 ns against 10 ns, margin 3.134 ns; the 3 ns check fails as it must |
| flash-check | passed | 17 | 12 checks of the golden (release 1.0) and update (release 1.6) image |
| top-coverage | passed | 535 | 2,939 of 3,016 lines of `rtl/`, 97.4% |
| gate-test | passed | 1,033 | smoke run with locate 20 passed, 14,377 transmit cycles equal to the RTL, corrupted record caught, resets run 27 passed and 17,946 cycles equal |
| top-xcheck | passed | 20 | RTL and netlist runs 31 checks each, both planted unknowns caught |
| mutation-check | passed | 109 | 9 planted faults, each caught |

The failed step is seed 4's sram_clk, 0.09 ns short on the path from bank 1's soft reset
`pending` register into its SRAM controller (`runs/pnr_11_rx_er_sfd`). The release's sign-off
rule asks for the committed seed and one other, and seeds 2 and 3 meet every clock and bound.

## Against release 1.5

| Figure | Release 1.5 (9e8dd12) | Release 1.6 (973cb4f) |
|---|---|---|
| ID | 0x5EED0106 | 0x5EED0107 |
| Host link cases mended | two more (`runs/rx_er_zero_timer.md`) | RX_ER in the SFD's place (`runs/rx_er_sfd.md`) |
| Committed seed, rx / tx / sram / core (MHz) | 1: 195.1 / 194.7 / 172.4 / 106.3 | 1: 183.1 / 154.0 / 155.7 / 110.5 |
| Other seeds meeting every clock and bound | 2, 3 and 4 | 2 and 3 |
| LUT4 positions, flip-flops, block RAMs | 50,119, 39,206, 156 | 50,053, 39,206, 156 |
| Host port alone, LUT4 and core_clk on three seeds | 4,203, 147.2, 141.6, 144.7 MHz | 4,208, 153.9, 144.8, 146.5 MHz |
| Rate without locate (reads/s) | 121,693 | 121,693 |
| Rate with locate at B = 5 (reads/s) | 66,835 | 66,835 |
| Line coverage of `rtl/` | 97.5% of 3,015 | 97.4% of 3,016 |
| Core reset release, calculated | 7.118 ns of 10 ns | 6.866 ns of 10 ns |
| Gate-level resets run, cycles equal | 17,946 | 17,946 |
| Failed steps | none | pnr-seeds (seed 4, sram_clk) |

The rates equal release 1.5's to the read, since the full-length runs send no RX_ER. The
committed seed's sram_clk and tx_clk margins are smaller than in release 1.5 with no change to
the SRAM or transmit logic, so they move with the placement, as the lane's core_clk does. The
flash image holds release 1.0's bitstream, rebuilt from b42148a and equal to its release build,
as golden at 0 and seed 1's bitstream of this build as update at 0x400000, each pointing at the
other.

Not run in this build: the top-level scenarios outside CI (`top-all`), which passed all 26 on the
same commit in a clean clone while the build ran, and the lane's out-of-context run on seed 4.
