# CI on a clean clone of 2049fa7

`.ci/run` in a fresh clone of commit 2049fa7, with an empty HOME and an empty build folder. It
took 26 min 25 s of wall time (1,585 s), while `make full` of the same commit ran beside it in
another clone, so the machine was loaded above its 15 cores for the first quarter of an hour.
The checks run side by side, and the longest is the packing run, at 1,580 s: synthesis 327 s,
then nextpnr with 348 s of SA placement after the static placer and 540 s of routing, then
`ecppack`.

| Check | Result | Time (s) |
|---|---|---|
| ci-pack | passed, bitstream written | 1,580 |
| top-test | 10 passed, 0 failed | 796 |
| top-locate-test | 8 passed, 0 failed | 627 |
| bank-test | 8,372 passed, 0 failed | 343 |
| flash-check-bad | 6 passed, 0 failed | 250 |
| mutation-check | 4 passed, 0 failed (every planted fault caught) | 160 |
| host-test | 248 passed, 0 failed | 151 |
| search-test | 28 passed, 0 failed | 114 |
| bank-port-test | 5,802 passed, 0 failed | 79 |
| model-test | 58 passed, 0 failed | 68 |
| rank-test, lane-test | 20,000 and 16,038 passed, 0 failed | 60, 27 |
| top-host-test | 40 passed, 0 failed | 34 |
| the other unit, model and flow checks | passed | 1 to 46 |
| six planted-fault checks | each fault rejected | 0 to 11 |
| ci-timing | passed | 0 |

The runner ended with `30 passed, 0 failed, 0 known misses from tests/known_misses.txt`.

The packing run's routed checksum (0x74f58ebf) and timing equal those of seed 1 in run 3 of the
update image (`runs/pnr_06_update`): rx 176.5, tx 140.1, sram 153.2 and core 102.3 MHz, hold met,
every crossing within its bound (core_clk to sram_clk 6.01 ns). CI stays above its twenty-minute
aim because the packing run alone takes 26 minutes here; every other check ends within 14 minutes
of the start, so nothing else could start earlier to shorten it.
