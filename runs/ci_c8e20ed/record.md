# CI on a clean clone of c8e20ed

`.ci/run` in a fresh clone of commit c8e20ed (the release 1.5 commit 9e8dd12 with its records and
README) with an empty HOME and `build/` linked to an empty cache folder, on the build machine (15
cores), with nothing else running. It installed the Debian packages, found every FPGA tool on the
PATH and ran `make test`, which ended with `31 passed, 0 failed, 0 known misses from
tests/known_misses.txt`. The whole script took 317 s.

| Check | Result | Wall (s) |
|---|---|---|
| top-test | 14 passed, 0 failed | 298 |
| top-locate-test | 8 passed, 0 failed | 218 |
| bank-test | 8,337 passed, 0 failed, every planted copy caught | 129 |
| ci-pack | 1 passed, 0 failed (packed utilisation, short limit caught) | 128 |
| mutation-check | 9 passed, 0 failed | 115 |
| search-test | 38 passed, 0 failed | 91 |
| flash-check-bad | 6 passed, 0 failed | 88 |
| host-test | 509 passed, 0 failed | 80 |
| host-handshake-bad | the planted copy stopped on its check | 69 |
| top-host-test | 49 passed, 0 failed, the planted `timer_kept` caught | 14 |
| the 21 others | every one passed | 1 to 33 |

`top-test` gained `replay_timeout_zero` and `host-test` grew from 480 to 509 checks.

An earlier `.ci/run` on a clean clone of 60e0c11 ended with 29 passed and 2 failed:
`top-locate-test` (0 of 8) and `top-host-test` (41 of 49), because the top-level testbench still
expected image revision 5 in ID after the register block had moved to 0x5EED0106. c031380 raised
the testbench's revision, and both checks pass here.
