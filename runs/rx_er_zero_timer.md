# RX_ER on a preamble byte of another value, and the replay timer after a zero

Two cases of release 1.4 broke rules the interface states. Each now has a test that fails on the
RTL of release 1.4 (222efd0) and passes on the mended RTL (9e8dd12). The host port cases were run
at 4bc7979 and in CI, the scenarios at 3534a14 and again at 9e8dd12, whose timer has its final
form.

| Case | Cause | Mend | Test | Release 1.4 | Mended |
|---|---|---|---|---|---|
| RX_ER on a preamble byte that is neither 0x55 nor 0xD5 | `rx_mac` went from IDLE or PREAMBLE to DISCARD on any other byte, whatever RX_ER, and DISCARD ends without a count, so the error kept from the first byte was lost with the frame | a byte with RX_ER ahead of the SFD counts as a preamble byte, so `receive_error` reaches the frame's end and its FCS error count | host-test, 7 cases (0x04, 0x00, 0xFF, 0x54 and three values drawn from a fixed seed, on the first, a middle and the last byte of preambles of one to seven bytes) | 502 passed, 7 failed: every frame dropped, ERRORS bits 7:0 unchanged | 509 passed, 0 failed |
| REPLAY_TIMEOUT = 0, then a new value | a zero only masked `timer_expired`; the timer kept counting, and the restart on a new value needed `timer == 0`, so a timer that had not run down kept its old count and fired on it | a zero, registered, joins the restart terms, so the timer loads 0 and stands, and the restart of the cycle after the zero loads the next value | `replay_timeout_zero` and the planted device `timer_kept` in `top-host-test` | four result frames in the 290 us quiet time, resent 81.5 us after the write of 30,000 | resend 316.0 us after the write (limit 319.8), `replay_timeout_one` and `replay_timeout_write` unchanged |

The receive MAC is the only receive parser, and the replay timer the only counter that a register
value of 0 stops, so neither cause occurs elsewhere.

## Collector size

Locate may grow the collector by a tenth over release 1.0, to 2,851 LUT4 out of context (run
record "Growth of the units with locate"), and release 1.4 took 2,848. The first form of the timer
mend put `replay_timeout == 0` straight into the restart and left the old restart on a change of
value while the timer stood at zero. The collector then took 3,004 packed cells against the
3,000 of `feed-ooc`. The zero became a registered flag used by both the restart and the expiry
(2,994 cells), but the release build of c031380 then showed 2,860 LUT4, above the locate limit.

With the zero holding the timer at zero, a timer stands at zero only while the timeout is zero,
for at most two cycles at an expiry, and the restart of the cycle after a zero loads the next
value. The change comparison (a 32-bit register and its comparator) is then never needed, and it
was removed. A zero takes effect one cycle after the register, as if the write had come a cycle
later. Yosys counts (`synth_ecp5`) and the out-of-context place and route on seed 1:

| Form | Yosys LUT4 | LUT4 placed | Packed cells | FF | MHz |
|---|---|---|---|---|---|
| release 1.4 | 1,772 | 2,848 | 2,982 | 1,564 | 149.6 |
| zero term in the restart, change comparison kept | 1,794 | | 3,004 | 1,564 | 138.9 |
| registered zero, restart only | 1,804 | | | | |
| restart when the value before was 0 | 1,818 | | | | |
| registered zero, restart and expiry (c031380) | 1,778 | 2,860 | 2,994 | 1,565 | 139.2 |
| registered zero, no change comparison (kept, 9e8dd12) | 1,761 | 2,837 | 2,971 | 1,533 | 152.4 |

Empty cells were not placed. The spread between forms that differ by one term shows how much of
each change is ABC's mapping rather than the logic. The rule that a timer stands at zero only
while the timeout is zero is argued from the restart terms above; no assertion checks it, and the
scenarios `replay_timeout_write` (a running timer keeps its value, a stopped one starts on a new
value) and `replay_timeout_zero` check the behaviour it gives.

## Not checked

RX_ER on a byte in the SFD's place whose value is not 0xD5 leaves the frame without an SFD, so no
frame starts and nothing is counted; the interface does not name that case and no test sends it.
RX_ER on a frame shorter than 64 bytes is dropped without a count, as the interface's size rule
says. The host port testbench's count rose by 29 for 28 new checks, because its check that
PHY_MDIO reads busy after a core reset in a management frame runs only when the PHY is still in
the frame, which the later stimulus times decide. The top-level scenario's margins are those of
the testbench host: the resend after the write came 316.0 us after it against a limit of 319.8 us.
