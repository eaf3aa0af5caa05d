# Release 1.1 build of 2049fa7

`make full` in a fresh clone of commit 2049fa7, with an empty HOME and `build/` linked to an empty
cache folder, on the build machine (15 cores), four jobs per step and the four lanes of steps side
by side. A CI run of the same commit ran beside it for its first 26 minutes. It started at 10:33
UTC and its summary was written at 11:53 UTC, 1 h 20 min in all (4,805 s). The tools were Yosys
0.69+post, nextpnr-0.11.1 and Verilator 5.046. The summary ended with `12 passed, 3 failed`.

| Step | Verdict | Time (s) | Figures |
|---|---|---|---|
| release-inputs | passed | 318 | synthesis, the model, the top-level testbench, the full-size cases |
| model-full | passed | 186 | direct scan agrees with the model at L 20 and 21, locate clear and set; longest walk 15 steps |
| model | passed | 427 | host link, lookup order and walk models without error; 18 copies without a rule fail on their own property |
| top-full | passed | 1,434 | 527 batches equal to the model, 157,456 reads/s over 63.51 ms |
| top-full-locate | passed | 2,470 | 527 batches equal to the model, 86,155 reads/s over 116.07 ms at B = 5 |
| pnr-seeds | failed (seed 4) | 1,540 | seeds 1, 2 and 3 meet every clock, seed 4 misses core_clk at 98.7 MHz |
| pack | passed | 4 | bitstream of seed 1, every clock and hold met |
| golden-bit | passed | 1,790 | release 1.0 rebuilt from b42148a: checksum 0xd5c3fcd3 and the release 1.0 build's sha256 |
| rgmii-delay-check | passed | 74 | `DELAYG` of 74 taps on all five receive pins of the routed design |
| flash-check | passed | 54 | 12 checks of the golden (release 1.0) and update (locate) image |
| ooc | failed | 152 | lane 131.4 MHz and host port 126.8 and 131.4 MHz on two of three seeds, against 133 |
| top-coverage | passed | 1,486 | 18 scenarios, 2,989 of 3,059 lines of `rtl/`, 97.7% |
| gate-test | passed | 2,017 | smoke run with locate 20 passed, 14,377 transmit cycles equal to the RTL, corrupted record caught, resets run 27 passed and 17,977 cycles equal |
| top-xcheck | failed | 36 | Icarus cannot elaborate the lane's walk logic |
| mutation-check | passed | 146 | 4 planted faults, each caught |

## Against release 1.0

| Figure | Release 1.0 (b42148a) | Release 1.1 (2049fa7) |
|---|---|---|
| Committed seed, rx / tx / sram / core (MHz) | 11: 177.8 / 157.3 / 168.9 / 105.8 | 1: 176.5 / 140.1 / 153.2 / 102.3 |
| Other seeds meeting every clock | 3 and 5 of 1, 3, 5 | 2 and 3 of 2, 3, 4 |
| LUT4 positions, flip-flops, block RAMs | 46,507, 36,239, 152 | 54,220, 40,791, 156 |
| Rate without locate (reads/s) | 157,491 | 157,456 |
| Rate with locate at B = 5 (reads/s) | | 86,155 |
| Lookup round trip, mean and largest (cycles) | 25, 180 | 25, 144 without locate; 66, 483 with |
| Line coverage of `rtl/` | 97.4% of 2,693 | 97.7% of 3,059 |
| Gate-level smoke, transmit cycles equal to the RTL | 13,306 | 14,377, with locate |
| Murphi rules shown necessary | 13 | 18 |
| Failed steps | pnr-seeds, ooc | pnr-seeds, ooc, top-xcheck |

With locate the full-length run had all eight walk slots of a lane busy at its peak, 127 of 128
words of a return queue reserved, 2,030 of 2,048 records of the completion buffer and 4,063 of
4,096 records (30 of 64 frames) of the replay ring. A walk took 1,264 core cycles on average and
3,597 at most, over 206,217 walks, none ended by an aborted record.

## Failures

* `pnr-seeds`: the step counts every seed, and seed 4 misses core_clk at 98.7 MHz on a path
  inside lane 2, whose cells the placer split across the die. The sign-off rule, the committed
  seed and one other, is met by seeds 1, 2 and 3, which reproduce run 3 of `runs/pnr_06_update`
  exactly.
* `ooc`: the lane (131.4 MHz, a route from the return word's context into the context flags) and
  the host port on two of three seeds (126.8 and 131.4 MHz, the receive crossing's block RAM read
  into the command buffer) miss 133 MHz. The rank unit, the bank units, the SRAM controller, the
  cutter, the prefix table and the collector (142.3 MHz) meet it.
* `top-xcheck`: Icarus 13 stops elaborating the RTL on two forms in the lane's walk logic (a
  function returning an unpacked array, and a member select of an unpacked array of structures),
  so the RTL run and the planted runs were not built. The netlist run, started by hand on this
  build's Yosys conversion afterwards, passed with 31 checks.

Lines of `build/release/summary.txt`, with unit count lines and the scenario rates of the
coverage run left out:

    commit 2049fa77e0ab784d3cb882475c8ebc38cf20bfc0
    release-inputs: passed (318 s)
    pnr-seeds: FAILED, a count line reports failures (1540 s)
      d0ff74db71b30818-seed1   176.5   140.1   153.2   102.3  54220  40791  156  met
      d0e7140b17d22703-seed2   180.1   188.5   157.5   111.2  54220  40791  156  met
      2ec2aa096ba381d6-seed3   170.1   190.5   159.4   108.9  54220  40791  156  met
      93d3285dd253e628-seed4   171.3   187.6   167.6    98.7  54220  40791  156  FAILED
      3 passed, 1 failed
    pack: passed (4 s)
      hold violations: 0 (nextpnr prints only violations)
    golden-bit: passed (1790 s)
    rgmii-delay-check: passed (74 s)
    flash-check: passed (54 s)
      flash image: 12 passed, 0 failed
    model-full: passed (186 s)
      direct scan agrees with the model
    model: passed (427 s)
      18 passed, 0 failed
      3 passed, 0 failed
    ooc: FAILED, exit 2 (152 s)
      ERROR: Max frequency for clock 'core_clk': 126.82 MHz (FAIL at 133.01 MHz)
      ERROR: Max frequency for clock 'core_clk': 131.39 MHz (FAIL at 133.01 MHz)
      ERROR: Max frequency for clock 'clk': 131.37 MHz (FAIL at 133.00 MHz)
    top-full-locate: passed (2470 s)
      read rate 86155 reads/s over 116.070 ms simulated (10000 reads)
    gate-test: passed (2017 s)
      gate smoke: 20 passed, 0 failed, 409 s
      gate against RTL: 14377 transmit cycles equal
    top-full: passed (1434 s)
      read rate 157456 reads/s over 63.510 ms simulated (10000 reads)
    top-coverage: passed (1486 s)
      line coverage of rtl/: 2989 of 3059 lines, 97.7%, target 90%
    top-xcheck: FAILED, exit 2 (36 s)
      0 passed, 1 failed
    mutation-check: passed (146 s)
      4 passed, 0 failed
    12 passed, 3 failed

The golden-bit step rebuilt release 1.0 in a build folder of its own and printed `golden rebuild:
checksum 0xd5c3fcd3, sha256 4acd6136...a58b7de3` before copying it. The update image in the flash
image has 914,369 configuration lines against the golden image's 811,788.

## After the release

Commit e81bf06 gives Icarus forms of its own for the lane lines it could not elaborate, under
`__ICARUS__`. At that commit `make top-xcheck` passed (RTL and netlist runs 31 passed each, both
planted unknowns caught). Its synthesized netlist equals this build's in every cell, connection
and name, only the source line attributes differ, and its packing run on seed 1 wrote a bitstream
equal byte for byte to this build's (sha256 1eaf6a80...), with a routed checksum of 0x3151acf6
against 0x74f58ebf, since nextpnr counts the attributes in it.
