# Release 1.3 build of e9d3757

`make full` in a fresh clone of commit e9d3757, with `build/` linked to an empty cache folder, on
the build machine (15 cores), four jobs per step and the four lanes of steps side by side, beside
other simulations for its first hour (load average 4 to 25). It started at 23:29:52 UTC and its
summary was written at 01:15:02 UTC, 1 h 45 min in all (6,312 s). The tools were Yosys 0.69+post, nextpnr-0.11.1
and Verilator 5.046. The summary ended with `16 passed, 0 failed`.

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
| gate-test | passed | 2,524 | smoke run with locate 20 passed, 14,377 transmit cycles equal to the RTL, corrupted record caught, resets run 27 passed and 17,978 cycles equal |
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
| Failed steps | pnr-seeds, top-xcheck | none |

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

Lines of `build/release/summary.txt` (the rate and count lines of the coverage step cut):

    commit e9d37573e6471df72833e9497a8bbbb2db2b18fe
    jobs per step 4
    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Verilator 5.046 2026-02-28 rev conda-forge build 0

    release-inputs: passed (345 s)
      release inputs: 1 passed, 0 failed

    pnr-seeds: passed (1491 s)
      268 passed, 0 failed
      268 passed, 0 failed
      268 passed, 0 failed
      268 passed, 0 failed
      python3 flow/report.py --summary build/flow/pnr/2902c53ec62bfd05-seed1 build/flow/pnr/e25b72ab1cd4f4fe-seed2 build/flow/pnr/8402ede301ed15aa-seed3 build/flow/pnr/d6fcf94a3d2956a1-seed4
      run                                rx_clk       tx_clk     sram_clk     core_clk   LUTs    FFs  EBR  verdict
      2902c53ec62bfd05-seed1              191.6        193.0        181.7        103.0  50017  39192  156  met
      e25b72ab1cd4f4fe-seed2              197.7        158.8        166.1        106.9  50017  39192  156  met
      8402ede301ed15aa-seed3              191.7        193.8        178.0        101.4  50017  39192  156  met
      d6fcf94a3d2956a1-seed4              181.8        154.3        173.2        102.1  50017  39192  156  met
      4 passed, 0 failed

    pack: passed (4 s)
      mv build/flow/pnr/2902c53ec62bfd05-seed1/seedacc_top.bit.part build/flow/pnr/2902c53ec62bfd05-seed1/seedacc_top.bit
      ls -l build/flow/pnr/2902c53ec62bfd05-seed1/seedacc_top.bit
      -rw-r--r-- 1 root root 1509184 Dec 22 00:00 build/flow/pnr/2902c53ec62bfd05-seed1/seedacc_top.bit
      run build/flow/pnr/2902c53ec62bfd05-seed1 (nextpnr status 0)
      rx_clk          125.0     191.6  PASS     5.22 host.receive_fifo.committed_TRELLIS_FF_Q_3.Q -> host.receive_fifo.lengths.0.2_DO_CCU2C_A1_B1_CCU2C_B1_A0_LUT4_D_Z_LUT4_Z_2_D_TRELLIS_FF_Q.DI
      tx_clk          125.0     193.0  PASS     5.18 host.transmit_fifo.fetch_LUT4_Z_D_LUT4_Z_1_D_CCU2C_A1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_TRELLIS_FF_Q.Q -> host.transmit.tx_en_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_B_Z_LUT4_Z_2_D_LUT4_C_Z_LUT4_Z_9_D_CCU2C_S0_B0_LUT4_C_Z_LUT4_Z_1_B_LUT4_B_A_LUT4_A_B_LUT4_C_Z_TRELLIS_FF_Q.DI
      sram_clk        150.0     181.7  PASS     5.50 banks.bank_side[2].controller.word_index_LUT4_Z_1_C_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_1.Q -> banks.bank_side[2].controller.select_offset_TRELLIS_FF_Q_2.DI
      core_clk        100.0     103.0  PASS     9.70 lanes[3].search.work_TRELLIS_FF_Q_47.Q -> lanes[3].search.plan_counts_TRELLIS_FF_Q_10.DI
      hold violations: 0 (nextpnr prints only violations)
      1 passed, 0 failed

    golden-bit: passed (2256 s)
        cp $bit build/golden/seedacc_golden.bit

    rgmii-delay-check: passed (79 s)
      rgmii delay: 1 passed, 0 failed

    reset-route-check: passed (287 s)
      release path 7.231 ns against a period of 10.000 ns, margin 2.769 ns
      reset release: 1 passed, 0 failed

    flash-check: passed (106 s)
      python3 flow/check_flash_image.py --update-offset 0x400000 --flash-mbit 128 --image build/flash/seedacc_flash.img --golden build/golden/seedacc_golden.bit --update build/flow/pnr/2902c53ec62bfd05-seed1/seedacc_top.bit
      flash image: 12 passed, 0 failed

    model-full: passed (208 s)
      direct scan agrees with the model
      1405122 passed, 0 failed
      index_wall_seconds 11.44 max_rss_kb 160976
      scan_wall_seconds 33.66 max_rss_kb 713444
      search_wall_seconds 16.07 max_rss_kb 89508
      direct scan agrees with the model
      650250 passed, 0 failed
      direct scan agrees with the model
      1405122 passed, 0 failed
      direct scan agrees with the model
      650250 passed, 0 failed

    model: passed (341 s)
      23 passed, 0 failed
      3 passed, 0 failed

    ooc: passed (254 s)
      3 passed, 0 failed
      host_port-seed1 tx_clk 197.28 rx_clk 181.95 core_clk 155.16 MHz against rx_clk:167 tx_clk:167 core_clk:133: met
      host_port-seed2 tx_clk 189.04 rx_clk 192.20 core_clk 148.92 MHz against rx_clk:167 tx_clk:167 core_clk:133: met
      host_port-seed3 tx_clk 192.34 rx_clk 180.38 core_clk 155.18 MHz against rx_clk:167 tx_clk:167 core_clk:133: met
      host port out of context: 3 passed, 0 failed
      search_lane-seed1 136.65 MHz against 133: met
      search_lane-seed2 147.54 MHz against 133: met
      search_lane-seed3 137.08 MHz against 133: met
      lane out of context: 3 passed, 0 failed

    top-full-locate: passed (3442 s)
      read rate 66835 reads/s over 149.623 ms simulated (10000 reads)
      acknowledgements: delay 2000 us, ack 2078 sent 0 early, duplicate_ack 0 sent 0 early, gap_resend 0 sent 0 early, idle_resend 1 sent 0 early, 0 lowered
      acknowledgement counts: passed
      2 passed, 0 failed

    gate-test: passed (2524 s)
      gate smoke: 20 passed, 0 failed, 424 s
      gate against RTL: 14377 transmit cycles equal
      gate corrupted record: caught, MISMATCH batch 1 read 0 seed 4
      gate resets: 27 passed, 0 failed, batches matched 6, failed 0, not answered 0, seeds aborted 3, index errors 0, 468 s
      gate resets on the RTL: 27 passed, 0 failed, batches matched 6, failed 0, not answered 0, seeds aborted 3, index errors 0, 63 s
      gate resets against RTL: 17978 transmit cycles equal
      6 passed, 0 failed

    top-full: passed (1931 s)
      read rate 121693 reads/s over 82.174 ms simulated (10000 reads)
      acknowledgements: delay 2000 us, ack 1066 sent 0 early, duplicate_ack 0 sent 0 early, gap_resend 0 sent 0 early, idle_resend 1 sent 0 early, 0 lowered
      acknowledgement counts: passed
      2 passed, 0 failed

    top-coverage: passed (1663 s)
      18 passed, 0 failed
      line coverage of rtl/: 2927 of 3003 lines, 97.5%, target 90%
      1 passed, 0 failed

    top-xcheck: passed (140 s)
      rtl run: 31 passed, 0 failed
      netlist run: 31 passed, 0 failed
      4 passed, 0 failed

    mutation-check: passed (444 s)
      9 passed, 0 failed

    16 passed, 0 failed
