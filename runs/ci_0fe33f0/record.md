# CI on a clean clone of 0fe33f0

`.ci/run` in a fresh clone of commit 0fe33f0, with an empty HOME and an empty build folder, on the
build machine with no other job running. It took 28 min 50 s of wall time (1,730 s). The checks
run side by side, and the longest is the packing run (synthesis 226 s, placement 424 s, routing
830 s, then `ecppack`), at 1,727 s.

| Check | Result | Time (s) |
|---|---|---|
| ci-pack | passed, bitstream written | 1,727 |
| top-test | 10 passed, 0 failed | 528 |
| bank-test | 5,587 passed, 0 failed | 290 |
| flash-check-bad | 6 passed, 0 failed | 203 |
| host-test | 216 passed, 0 failed | 127 |
| mutation-check | 4 passed, 0 failed (every planted fault caught) | 118 |
| bank-port-test | 5,800 passed, 0 failed | 69 |
| lane-test, search-test, rank-test | 16,038, 17 and 20,000 passed, 0 failed | 22 to 46 |
| top-host-test | 20 passed, 0 failed | 27 |
| the other unit, model and flow checks | passed | 0 to 44 |
| six planted-fault checks | each fault rejected | 0 to 9 |
| ci-timing | passed | 0 |

The runner ended with `29 passed, 0 failed, 0 known misses from tests/known_misses.txt`.

The packing run's routed checksum (0xd5c3fcd3) and timing equal those of seed 11 in the release
build of b42148a: rx 177.8, tx 157.3, sram 168.9 and core 105.8 MHz, hold met, every crossing
within its bound. Routing took 830 s here against 679 s in the release build, which ran three
other seeds beside it, so the time of a run varies by about a fifth on this machine.

A trial of 3b52d25 before it failed `top-host-test` (19 passed, 1 failed). The link device of the
host self-test did not set STATUS bit 5 on an RXC stop, which the resets scenario had begun to
check; 0fe33f0 adds the bit to the link device.
