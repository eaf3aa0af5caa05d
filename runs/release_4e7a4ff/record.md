# Release 1.4 build of 4e7a4ff

`make full` of commit 4e7a4ff on the build machine (15 cores), four jobs per step and the four
lanes of steps side by side, in a clone whose `build/` is linked to a cache folder. It started at
23:16:00 UTC and its summary was written at 23:51:17 UTC, 35 min in all. The tools were Yosys
0.69+post, nextpnr-0.11.1 and Verilator 5.046. The summary ended with `15 passed, 1 failed`.

The clone was not fresh. It had built release 1.0's golden bitstream first (from the unchanged
`flow/golden_release`), then run `make full` of 9178143, stopped once the out-of-context step
showed the host port's rx_clk miss, and `make full` of 1caa874, which ended with 14 passed and 2
failed (this build's seed 2 miss, and `gate-test`, whose netlist flow found no `rx_rst_n` to probe,
mended in 4e7a4ff). 4e7a4ff has the synthesis of 1caa874, so make reused its synthesis, its four
place-and-route runs and its bitstream, the golden bitstream and the flash image's inputs, and the
out-of-context results whose inputs were unchanged. Every simulation step ran again.

| Step | Verdict | Time (s) | Figures |
|---|---|---|---|
| release-inputs | passed | 1 | synthesis, the model, the top-level testbench, the full-size cases (reused) |
| model-full | passed | 86 | direct scan agrees with the model at L 20 and 21, locate clear and set |
| model | passed | 84 | host link, lookup order and walk models without error; 23 copies without a rule fail on their own property |
| ooc | passed | 46 | every unit meets its clocks alone on every seed it runs: lane 136.65, 147.54 and 137.08, host port core 152.67, 152.21 and 152.67 and rx 208.72, 182.82 and 185.25, collector 149.6 |
| top-full | passed | 544 | 527 batches equal to the model, 121,693 reads/s over 82.17 ms, no early acknowledgement |
| top-full-locate | passed | 1,028 | 527 batches equal to the model, 66,835 reads/s over 149.62 ms at B = 5, no early acknowledgement |
| pnr-seeds | FAILED | 0 (680 in the build of 1caa874) | seed 2 misses core_clk at 99.1 MHz; seeds 1, 3 and 4 meet every clock, hold and crossing bound; seed 1 core 105.9, sram 159.0 MHz |
| pack | passed | 0 | bitstream of seed 1 |
| golden-bit | passed | 0 | release 1.0 rebuilt from b42148a: checksum 0xd5c3fcd3 and the release 1.0 build's sha256 |
| rgmii-delay-check | passed | 25 | `DELAYG` of 74 taps on all five receive pins of the routed design |
| reset-route-check | passed | 53 | core reset release 7.280 ns against 10 ns, margin 2.720 ns; the 3 ns check fails as it must |
| flash-check | passed | 19 | 12 checks of the golden (release 1.0) and update (release 1.4) image |
| top-coverage | passed | 574 | 2,939 of 3,015 lines of `rtl/`, 97.5% |
| gate-test | passed | 1,088 | smoke run with locate 20 passed, 14,377 transmit cycles equal to the RTL, corrupted record caught, resets run 27 passed and 17,946 cycles equal |
| top-xcheck | passed | 18 | RTL and netlist runs 31 checks each, both planted unknowns caught |
| mutation-check | passed | 117 | 9 planted faults, each caught |

## Against release 1.3

| Figure | Release 1.3 (e9d3757) | Release 1.4 (4e7a4ff) |
|---|---|---|
| ID | 0x5EED0104 | 0x5EED0105 |
| Host link faults mended | none | nine (`runs/host_link_faults.md`) |
| Committed seed, rx / tx / sram / core (MHz) | 1: 191.6 / 193.0 / 181.7 / 103.0 | 1: 183.4 / 151.2 / 159.0 / 105.9 |
| Other seeds meeting every clock and bound | 2, 3 and 4 | 3 and 4 |
| LUT4 positions, flip-flops, block RAMs | 50,017, 39,192, 156 | 50,136, 39,237, 156 |
| Host port alone, LUT4 and core_clk on three seeds | 4,261, 155.2, 148.9, 155.2 MHz | 4,229, 152.7, 152.2, 152.7 MHz |
| Collector alone, LUT4 | 2,821 | 2,848 |
| Rate without locate (reads/s) | 121,693 | 121,693 |
| Rate with locate at B = 5 (reads/s) | 66,835 | 66,835 |
| Line coverage of `rtl/` | 97.5% of 3,003 | 97.5% of 3,015 |
| Core reset release, calculated | 7.231 ns of 10 ns | 7.280 ns of 10 ns |
| Gate-level resets run, cycles equal | 17,978 | 17,946 |
| Failed steps | none | pnr-seeds (seed 2) |

The lane is unchanged, and seed 2's miss is on the lane path that leads every seed
(`runs/pnr_09_host_link`). The sign-off rule, every clock on the committed seed and one other,
holds with seeds 3 and 4. The rates equal release 1.3's to the read, so the mends changed no
result frame's timing in the full-length runs. The flash image holds release 1.0's bitstream,
rebuilt from b42148a and equal to its release build, as golden at 0 and seed 1's bitstream of this
build as update at 0x400000, each pointing at the other.

Not run in this build: the top-level scenarios outside CI (`top-all`), which passed all 25 on the
same RTL in a worktree of its own after the build, and the lane's out-of-context run on seed 4. CI
on a clean clone of 1caa874 is `runs/ci_1caa874`.
