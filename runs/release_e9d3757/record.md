# Release 1.3 build of e9d3757

`make full` in a fresh clone of commit e9d3757, with `build/` linked to an empty cache folder, on
the build machine (15 cores), four jobs per step and the four lanes of steps side by side, beside
other simulations for its first hour (load average 4 to 25). It started at 23:29:52 UTC and its
summary was written at GATE_END, TOTAL_TIME in all. The tools were Yosys 0.69+post, nextpnr-0.11.1
and Verilator 5.046. The summary ended with `SUMMARY_LINE`.

| Step | Verdict | Time (s) | Figures |
|---|---|---|---|
| release-inputs | passed | 345 | synthesis, the model, the top-level testbench, the full-size cases |
| model-full | passed | 208 | direct scan agrees with the model at L 20 and 21, locate clear and set |
| model | passed | 341 | host link, lookup order and walk models without error; 23 copies without a rule fail on their own property |
| ooc | passed | 254 | every unit meets 133 MHz alone on every seed it runs: lane 136.65, 147.54 and 137.08, host port 155.2, 148.9 and 155.2, collector 161.7 |
| top-full | passed | 1,931 | 527 batches equal to the model, 121,693 reads/s over 82.17 ms, no early acknowledgement |
| top-full-locate | passed | 3,442 | 527 batches equal to the model, 66,835 reads/s over 149.62 ms at B = 5, no early acknowledgement |
| pnr-seeds | passed | 1,491 | all four seeds meet every clock, hold and crossing bound; seed 1 core 103.0, sram 181.7 MHz |
| pack | passed | 4 | bitstream of seed 1 |
| golden-bit | passed | 2,256 | release 1.0 rebuilt from b42148a: checksum 0xd5c3fcd3 and the release 1.0 build's sha256 |
| rgmii-delay-check | passed | 79 | `DELAYG` of 74 taps on all five receive pins of the routed design |
| reset-route-check | passed | 287 | core reset release 7.231 ns against 10 ns, margin 2.769 ns; the 3 ns check fails as it must |
| flash-check | passed | 106 | 12 checks of the golden (release 1.0) and update (release 1.3) image |
| top-coverage | passed | 1,663 | 2,927 of 3,003 lines of `rtl/`, 97.5% |
| gate-test | GATE_VERDICT | GATE_TIME | GATE_FIGURES |
| top-xcheck | passed | 140 | RTL and netlist runs 31 checks each, both planted unknowns caught; the lane read as written |
| mutation-check | passed | 444 | 9 planted faults, each caught (three drawn from the revision 5 walk path) |

## Against release 1.2

| Figure | Release 1.2 (536d8f3) | Release 1.3 (e9d3757) |
|---|---|---|
| ID | 0x5EED0103 | 0x5EED0104 |
| Lane | revision 4, walk slots in LUT RAM with walk heads | revision 5, walks on the contexts' own lookups |
| Committed seed, rx / tx / sram / core (MHz) | 1: 184.1 / 193.3 / 178.9 / 111.2 | 1: 191.6 / 193.0 / 181.7 / 103.0 |
| Other seeds meeting every clock and bound | 3 and 4 of 2, 3, 4 | 2, 3 and 4 |
| LUT4 positions, flip-flops, block RAMs | 53,030, 41,024, 156 | 50,017, 39,192, 156 |
| Lane alone, LUT4 and Fmax | 8,298, 139.74 MHz (default seed) | 7,552, 136.65 / 147.54 / 137.08 MHz (seeds 1 to 3) |
| Lane's own logic against 5,608 | 6,601 | 5,855 |
| Host port alone, core_clk on three seeds | 142.9, 137.7, 148.3 MHz | 155.2, 148.9, 155.2 MHz |
| Testbench host | resend request acknowledged every frame held, about 500 us | every acknowledgement waits 2 ms |
| Rate without locate (reads/s) | 157,473 | 121,693 |
| Rate with locate at B = 5 (reads/s) | 85,987 | 66,835 |
| Lookup round trip with locate, mean and largest (cycles) | 64, 475 | 33, 337 |
| Line coverage of `rtl/` | 97.7% of 3,103 | 97.5% of 3,003 |
| Core reset release, calculated | 6.985 ns of 10 ns | 7.231 ns of 10 ns |
| Murphi rules shown necessary | 20 | 23 |
| Planted faults caught | 9 of 9 | 9 of 9 |
| Failed steps | pnr-seeds, top-xcheck | FAILED_STEPS |

The rates are not comparable across the two rows of the testbench host: the revision 4 lane gave
66,937 and 121,690 reads/s with the 2 ms host of this build (`runs/rate_true_2ms.md`). With locate
the full-length run had all 16 contexts of a lane walking at its peak, 107 of 128 words of a
return queue reserved, 2,030 of 2,048 records of the completion buffer and 4,078 of 4,096 records
(30 of 64 frames) of the replay ring, which bounds the rate. A walk of one occurrence took 2,010
core cycles from its start to its position on average and 4,182 at most, over 206,217 walks. The
pnr-seeds results are run 3 of `runs/pnr_08_revision5`.

The release build's `ooc` step prints the collector's packed logic cells (2,955), not its LUT4
before packing, and the collector's RTL has not changed since a752ff9 (2,821 LUT4 in the growth
record). The flash image holds release 1.0's bitstream, rebuilt from b42148a and equal to its
release build, as golden at 0 and this build's as update at 0x400000.

## Notes

* The bank testbench's planted copy "stray" edits the line of the sram view's reset, which
  e9d3757 changed, so `make bank-test`, a CI check and not a release step, fails on e9d3757 with
  "the line to change occurs 0 times". The next commits give the copy the new line, and
  `bank-test` then passes with every planted copy caught. No release step runs it.
* The full-length runs give the same figures as the runs of 05ebe2d (the revision 5 lane with
  release 1.2's host port and reset views), made beside the build.
