# RX_ER on the byte in the SFD's place

Release 1.5 counted a frame with RX_ER on a preamble byte of any value and on an SFD of 0xD5, but
not with RX_ER on the byte in the SFD's place when that byte carried another value. The interface
counts a frame with RX_ER anywhere from its preamble to its last byte, and RXD carries no data
under RX_ER, so the count must not depend on that byte's value.

`rx_mac` kept a byte with RX_ER ahead of the SFD in PREAMBLE, with its error kept in
`receive_error`. When that byte stood in the SFD's place, the next byte was the first of the
destination address (0x02), neither 0x55 nor 0xD5 and without RX_ER, so the MAC went to DISCARD,
which ends without a count and dropped the kept error with the frame. The same path lost the
error wherever such a byte followed a byte with RX_ER ahead of the SFD. The receive MAC is the
only receive parser, so the cause occurs nowhere else.

The mend (5f6e2bf) takes a byte with RX_ER ahead of the SFD as a preamble byte whatever its value,
0xD5 included, and behind one it takes the first byte without RX_ER that is neither 0x55 nor 0xD5
as the frame's first byte (`late_start`), which enters the frame's length, CRC and address checks.
The frame then reaches its end in BODY with the kept error and is counted when it is at least 64
bytes long. An SFD of 0xD5 with RX_ER no longer starts the body at once, which gives the same
frame length when the byte behind it is the first destination byte. The interface (Frames) states
where such a frame begins and that its length is counted from there.

## Tests

The host port testbench gained 19 cases (973cb4f), written from the interface's rule, each
checking that the frame is not answered and that ERRORS rises by exactly one in bits 7:0 and
nowhere else, or not at all.

| Cases | Release 1.5 receive MAC (ceb6913) | Mended (973cb4f) |
|---|---|---|
| RX_ER in the SFD's place: 0xE8 behind 7, 3 and 0 preamble bytes, six drawn values behind 0, 1, 2, 4, 6 and 7, 0x55 behind 7 | 10 failed, ERRORS unchanged (9) | passed |
| 0xD5 with RX_ER as the first byte | passed | passed |
| a 63-byte frame behind 0xE8 with RX_ER in the SFD's place, not counted | passed | passed |
| RX_ER on a preamble byte, then a stray 0x33 without RX_ER: 68 and 64 bytes counted, 63 not | 2 failed (68, 64), 63 passed | passed |
| 0x33 without RX_ER as a preamble byte or in the SFD's place, not counted | passed | passed |
| host-test in all | 572 passed, 12 failed in 1 min 47 s | 584 passed, 0 failed in 1 min 55 s |

The old receive MAC was run with `rtl/host/rx_mac.sv` of ceb6913 in place of the mended file and
every other file of 973cb4f. Before the new cases the testbench had 509 checks. The 76 new checks
raised the total by 75, because the new cases take 0.72 ms of simulated time, and the check that
PHY_MDIO reads busy while the PHY is still in a management frame is then not reached in the core
reset cases. It ran in release 1.5's order of cases.

Eleven more cases (a7e0f53) check the rules the mend must keep: false carrier (RX_ER without
RX_DV, RXD 0x0E) of 1 to 20 byte times ahead of a good register read, with 12 idle byte times
between or none, carrier extension (RXD 0x0F) of 1 and 4 byte times behind its FCS, reads behind 8
and 15 preamble bytes, and RX_ER on byte 12 of 15 and 0xE8 under RX_ER in the SFD's place behind
15 bytes. host-test then gave 628 passed, 0 failed. The checks that pass on both forms of the
receive MAC were run once against planted copies of it, each built on its own and not kept:

| Plant in `rx_mac` | host-test | Checks that failed |
|---|---|---|
| `fcs_error` without `size_ok` | 626 passed, 2 failed | the 63-byte frame behind 0xE8 and the 61-byte stray-byte frame counted |
| RX_ER kept without RX_DV, through IDLE and PREAMBLE | 585 passed, 43 failed | every false carrier case, then most reads behind them |
| as above, cleared by a byte time without RX_DV and RX_ER | 622 passed, 6 failed | the three false carrier cases right ahead of the frame |
| a byte of another value without RX_ER goes to BODY | 624 passed, 4 failed | 0x33 as first, fourth and last preamble byte counted, 0x33 in the SFD's place answered |
| `late_start` without its `receive_error` term | 625 passed, 3 failed | 0x33 as fourth and last preamble byte and in the SFD's place counted |
| preamble limited to 7 bytes | 621 passed, 7 failed | 8 and 15 bytes not answered, the two cases behind 15 bytes and three in the SFD's place behind 7 not counted |
| preamble error kept for 8 bytes only | 626 passed, 2 failed | RX_ER on byte 12 of 15 answered and not counted |
| RX_ER of the byte time where RX_DV falls joins the frame | 624 passed, 4 failed | both carrier extension cases dropped and counted |

## Size

Out of context (`make host-ooc`, 5f6e2bf), the host port takes 4,208 LUT4 and 3,114 flip-flops
(4,203 LUT4 in release 1.5), and meets every clock on seeds 1 to 3: core_clk 153.94, 144.78 and
146.50 MHz against 133, rx_clk 194.44, 192.57 and 191.68 and tx_clk 192.72, 193.24 and 198.33
against 167.

## Not checked

The rule sets where a frame begins behind RX_ER without knowing it. A 64-byte frame whose SFD and
first destination byte both carry RX_ER is measured from its second destination byte and dropped
without a count, as is one whose first destination byte reads 0x55 or 0xD5 behind RX_ER in the
SFD's place. No test reaches either, since frames to the device begin with 0x02 and broadcast
frames with 0xFF. No case sends several bytes with RX_ER in a row, more preamble bytes and an SFD
behind RX_ER in the SFD's place, or RX_ER both ahead of and inside one frame. The stray-byte frames
fail their FCS, so their count shows the frame length and not which error was counted. The count
check of 0xD5 with RX_ER as the first byte passed on every form, and of the new checks that a
frame is not answered only those of 0x33 in the SFD's place and of RX_ER on byte 12 of 15 were seen
to fail. The false carrier cases with an idle gap failed only where the plant kept the error for
good, and RXD under false carrier and carrier extension is always 0x0E and 0x0F. An answered read
is checked by its address field, not by the ID it returns.
