# RX_ER on a preamble byte of another value, and the replay timer after a zero

Two cases of release 1.4 broke rules the interface states. Each now has a test that fails on the
RTL of release 1.4 (222efd0) and passes on the mended RTL (3534a14 and later; the runs below were
made at 3534a14 and 60e0c11, whose RTL differs only in the ID).

| Case | Cause | Mend | Test | Release 1.4 | Mended |
|---|---|---|---|---|---|
| RX_ER on a preamble byte that is neither 0x55 nor 0xD5 | `rx_mac` went from IDLE or PREAMBLE to DISCARD on any other byte, whatever RX_ER, and DISCARD ends without a count, so the error kept from the first byte was lost with the frame | a byte with RX_ER ahead of the SFD counts as a preamble byte, so `receive_error` reaches the frame's end and its FCS error count | host-test, 7 cases (0x04, 0x00, 0xFF, 0x54 and three values drawn from a fixed seed, on the first, a middle and the last byte of preambles of one to seven bytes) | 502 passed, 7 failed: every frame dropped, ERRORS bits 7:0 unchanged | 509 passed, 0 failed |
| REPLAY_TIMEOUT = 0, then a new value | a zero only masked `timer_expired`; the timer kept counting, and the restart on a new value needed `timer == 0`, so a timer that had not run down kept its old count and fired on it | a zero holds the timer at zero (it joins the restart terms, which load the value, 0), so the next value finds it standing and starts it | `replay_timeout_zero` and the planted device `timer_kept` in `top-host-test` | four result frames in the 290 us quiet time, resent 81.5 us after the write of 30,000 | resend 316.0 us after the write (limit 319.8), `replay_timeout_one` and `replay_timeout_write` unchanged |

The receive MAC is the only receive parser, and the replay timer the only counter that a register
value of 0 stops, so neither cause occurs elsewhere.

## Collector size

The first form of the timer mend put `replay_timeout == 0` straight into the restart. The
collector alone then took 3,004 cells against its budget of 3,000 (`feed-ooc`). The zero is now a
registered flag, used by both the restart and the expiry, so a zero takes effect one cycle after
the register, as if the write had come a cycle later. Yosys counts of the collector (`synth_ecp5`)
for the forms tried:

| Form | LUT4 | CCU2C |
|---|---|---|
| release 1.4 | 1,772 | 202 |
| zero term in the restart | 1,794 | 202 |
| registered zero, restart only | 1,804 | 202 |
| restart when the value before was 0 | 1,818 | 202 |
| registered zero, restart and expiry (kept) | 1,778 | 202 |

The kept form gives 2,994 cells, 1,565 flip-flops and 139.2 MHz on seed 1 against 133 MHz
(release 1.4: 2,982 cells, 149.6 MHz). The spread between forms that differ by one term shows
how much of the change is ABC's mapping rather than the logic.

## Not checked

RX_ER on a byte in the SFD's place whose value is not 0xD5 leaves the frame without an SFD, so no
frame starts and nothing is counted; the interface does not name that case and no test sends it.
RX_ER on a frame shorter than 64 bytes is dropped without a count, as the interface's size rule
says. The host port testbench's count rose by 29 for 28 new checks, because its check that
PHY_MDIO reads busy after a core reset in a management frame runs only when the PHY is still in
the frame, which the later stimulus times decide. The top-level scenario's margins are those of
the testbench host: the resend after the write came 316.0 us after it against a limit of 319.8 us.
