# CI on a clean clone of a7c88a8

`make test` in a fresh clone of commit a7c88a8 (the release 1.3 commit e9d3757 with the bank
testbench's planted copy brought to the new reset view line, `host-handshake-bad` among the
checks, and documents) with an empty HOME and `build/` linked to an empty cache folder, on the
build machine (15 cores), while the release build's gate-level test ran beside it. It started at
00:40:05 UTC and took 18 min 55 s, with `31 passed, 0 failed, 0 known misses from
tests/known_misses.txt`. `.ci/run` itself, which installs the Debian packages first, was not run
here; CI runs it after the landing.

| Check | Result | Wall (s) |
|---|---|---|
| top-test | 10 passed, 0 failed | 902 |
| top-locate-test | 8 passed, 0 failed | 703 |
| bank-test | 8,337 passed, 0 failed, every planted copy caught | 486 |
| ci-pack | 1 passed, 0 failed (packed utilisation, short limit caught) | 441 |
| mutation-check | 9 passed, 0 failed | 400 |
| search-test | 38 passed, 0 failed | 360 |
| flash-check-bad | 6 passed, 0 failed | 353 |
| host-test | 254 passed, 0 failed | 219 |
| host-handshake-bad | the planted copy stopped on its check | 194 |
| bank-port-test | 6,287 passed, 0 failed | 134 |
| model-test | 58 passed, 0 failed | 99 |
| rank-test, lane-test | 20,000 and 16,038 passed, 0 failed | 78, 36 |
| the 19 others | every one passed | 1 to 63 |

The run is bound by `top-test`, which started first. Against the clean clone of 536d8f3 (17 min
40 s beside the release 1.2 build), the checks gained `host-handshake-bad` (194 s, mostly the
build of its host port testbench) and the lane's new cases, and `search-test` grew from 29 to 38
runs.
