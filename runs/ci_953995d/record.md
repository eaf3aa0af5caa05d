# CI on a clean clone of 953995d

`.ci/run` in a fresh clone of commit 953995d (the release 1.6 commit 973cb4f with its records, the
eleven receive cases of a7e0f53 and the README) with an empty HOME and `build/` linked to an empty
cache folder, on the build machine (15 cores), with nothing else running. It installed the Debian
packages, found every FPGA tool on the PATH and ran `make test`, which ended with `31 passed, 0
failed, 0 known misses from tests/known_misses.txt`. The whole script took 336 s.

| Check | Result | Wall (s) |
|---|---|---|
| top-test | 14 passed, 0 failed | 293 |
| top-locate-test | 8 passed, 0 failed | 169 |
| ci-pack | 1 passed, 0 failed (packed utilisation, short limit caught) | 137 |
| mutation-check | 9 passed, 0 failed | 134 |
| bank-test | 8,337 passed, 0 failed, every planted copy caught | 127 |
| host-test | 628 passed, 0 failed | 96 |
| host-handshake-bad | the planted copy stopped on its check | 91 |
| search-test | 38 passed, 0 failed | 90 |
| flash-check-bad | 6 passed, 0 failed | 81 |
| top-host-test | 49 passed, 0 failed | 13 |
| the 21 others | every one passed | 1 to 32 |

`host-test` grew from 509 to 628 checks. Two earlier clean clones passed all 31 checks as well:
973cb4f in 334 s and a4a0cd4 in 324 s, each with other runs on the machine.
