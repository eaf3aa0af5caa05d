# CI on a clean clone of 1caa874

`.ci/run` in a fresh clone of commit 1caa874 (the release 1.4 commit) with an empty HOME and
`build/` linked to an empty cache folder, on the build machine (15 cores), while the release
build ran beside it (place and route of four seeds and the two full-length runs). It installed
the Debian packages, found every FPGA tool on the PATH and ran `make test`, which ended with
`31 passed, 0 failed, 0 known misses from tests/known_misses.txt`. The whole script took 382 s.

| Check | Result | Wall (s) |
|---|---|---|
| top-test | 13 passed, 0 failed | 336 |
| top-locate-test | 8 passed, 0 failed | 203 |
| ci-pack | 1 passed, 0 failed (packed utilisation, short limit caught) | 159 |
| bank-test | 8,337 passed, 0 failed, every planted copy caught | 158 |
| mutation-check | 9 passed, 0 failed | 135 |
| search-test | 38 passed, 0 failed | 110 |
| flash-check-bad | 6 passed, 0 failed | 107 |
| host-test | 480 passed, 0 failed | 92 |
| host-handshake-bad | the planted copy stopped on its check | 79 |
| bank-port-test | 6,287 passed, 0 failed | 37 |
| model-test | 58 passed, 0 failed | 27 |
| the 20 others | every one passed | 1 to 22 |

`top-test` gained three scenarios (`side_resets`, `replay_timeout_one`, `replay_timeout_write`)
and `host-test` grew from 254 to 480 checks. The run is bound by `top-test`. Against the clean
clone of a7c88a8 (18 min 55 s), every check ran three to five times faster on this machine, on
which place and route of one seed also took about 15 minutes instead of 25 to 35.

A second `.ci/run` on a clean clone of b255528, the release commit with its records and README,
passed all 31 checks in 306 s with nothing running beside it.
