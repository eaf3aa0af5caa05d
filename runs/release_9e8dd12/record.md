# Release 1.5 build of 9e8dd12

`make full` of commit 9e8dd12 on the build machine (15 cores), four jobs per step and the four
lanes of steps side by side, in a fresh clone whose `build/` is linked to an empty cache folder.
It started at 03:05:19 UTC and its summary was written at 03:42:32 UTC, 37 min in all. The tools
were Yosys 0.69+post, nextpnr-0.11.1 and Verilator 5.046. The summary ended with `16 passed, 0
failed`. Every step ran from nothing, the golden bitstream's rebuild from b42148a included.

| Step | Verdict | Time (s) | Figures |
|---|---|---|---|
| release-inputs | passed | 116 | synthesis, the model, the top-level testbench, the full-size cases |
| model-full | passed | 81 | direct scan agrees with the model at L 20 and 21, locate clear and set |
| model | passed | 141 | host link, lookup order and walk models without error; 23 copies without a rule fail on their own property |
| ooc | passed | 93 | every unit meets its clocks alone on every seed it runs: lane 136.65, 147.54 and 137.08, host port core 147.19, 141.58 and 144.65 and rx 190.91, 199.08 and 192.83, collector 152.4 |
| top-full | passed | 532 | 527 batches equal to the model, 121,693 reads/s over 82.17 ms, no early acknowledgement |
| top-full-locate | passed | 995 | 527 batches equal to the model, 66,835 reads/s over 149.62 ms at B = 5, no early acknowledgement |
| pnr-seeds | passed | 681 | all four seeds meet every clock, hold and crossing bound; seed 1 rx 195.1, tx 194.7, sram 172.4, core 106.3 MHz |
| pack | passed | 1 | bitstream of seed 1 |
| golden-bit | passed | 777 | release 1.0 rebuilt from b42148a: checksum 0xd5c3fcd3 and the release 1.0 build's sha256 |
| rgmii-delay-check | passed | 21 | `DELAYG` of 74 taps on all five receive pins of the routed design |
| reset-route-check | passed | 49 | core reset release 7.118 ns against 10 ns, margin 2.882 ns; the 3 ns check fails as it must |
| flash-check | passed | 21 | 12 checks of the golden (release 1.0) and update (release 1.5) image |
| top-coverage | passed | 533 | 2,939 of 3,015 lines of `rtl/`, 97.5% |
| gate-test | passed | 1,122 | smoke run with locate 20 passed, 14,377 transmit cycles equal to the RTL, corrupted record caught, resets run 27 passed and 17,946 cycles equal |
| top-xcheck | passed | 21 | RTL and netlist runs 31 checks each, both planted unknowns caught |
| mutation-check | passed | 108 | 9 planted faults, each caught |

## Against release 1.4

| Figure | Release 1.4 (4e7a4ff) | Release 1.5 (9e8dd12) |
|---|---|---|
| ID | 0x5EED0105 | 0x5EED0106 |
| Host link cases mended | nine faults (`runs/host_link_faults.md`) | two more (`runs/rx_er_zero_timer.md`) |
| Committed seed, rx / tx / sram / core (MHz) | 1: 183.4 / 151.2 / 159.0 / 105.9 | 1: 195.1 / 194.7 / 172.4 / 106.3 |
| Other seeds meeting every clock and bound | 3 and 4 | 2, 3 and 4 |
| LUT4 positions, flip-flops, block RAMs | 50,136, 39,237, 156 | 50,119, 39,206, 156 |
| Host port alone, LUT4 and core_clk on three seeds | 4,229, 152.7, 152.2, 152.7 MHz | 4,203, 147.2, 141.6, 144.7 MHz |
| Collector alone, LUT4 and MHz | 2,848, 149.6 | 2,837, 152.4 |
| Rate without locate (reads/s) | 121,693 | 121,693 |
| Rate with locate at B = 5 (reads/s) | 66,835 | 66,835 |
| Line coverage of `rtl/` | 97.5% of 3,015 | 97.5% of 3,015 |
| Core reset release, calculated | 7.280 ns of 10 ns | 7.118 ns of 10 ns |
| Gate-level resets run, cycles equal | 17,946 | 17,946 |
| Failed steps | pnr-seeds (seed 2) | none |

The lane is unchanged, and the eight runs of `runs/pnr_10_rx_er_timer` spread its core_clk from
99.3 to 114.2 MHz, so every seed meeting it here is the luck of this placement, not a mend. The
rates equal release 1.4's to the read, so the mends changed no result frame's timing in the
full-length runs, which keep REPLAY_TIMEOUT at 500,000, never zero, and send no RX_ER. The flash image
holds release 1.0's bitstream, rebuilt from b42148a and equal to its release build, as golden at
0 and seed 1's bitstream of this build as update at 0x400000, each pointing at the other.

Not run in this build: the top-level scenarios outside CI (`top-all`), which passed all 26 on the
same RTL in the working checkout while the build ran, and the lane's out-of-context run on seed 4.
