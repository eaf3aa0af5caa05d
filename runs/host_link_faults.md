# Host link faults at resets, in the replay timer and in the C array decode

Nine faults of release 1.3 sat in the host port, the frame crossings and the replay ring. Each
now has a case in the host port testbench (`make host-test`) or a top-level scenario that fails
on the RTL of release 1.3 (f804e85) and passes on the mended RTL (9178143, and 1caa874 in CI).
Runs were made on the build machine with the testbenches of 9178143; the host port testbench was
compiled once against each RTL.

| Fault | Cause | Mend | Test | Release 1.3 | Mended |
|---|---|---|---|---|---|
| 1. frame on the wire at a core reset | `tx_mac` reset by `tx_rst_n` alone, so it kept sending the emptied FIFO's byte register with a good FCS, and its `release_frame` at the end released the new link's status frame unsent | the MAC also takes the core reset through a `reset_sync` on tx_clk and leaves either reset with the FIFO's read side | host-test, 12 cases | 20 checks failed, 7 garbage frames with a good FCS, new link's status 1,000.9 us late | passed |
| 2. core reset inside a management frame | `mdio_master` reset by `core_rst_n` | the master and its input synchronizer take `core_base_rst_n` (board reset and PLL A lock only), so the frame finishes | host-test, 9 cases | 45 checks failed (short MDC phases, cut preambles, PHY register 7 written with values never sent, contention in reads) | passed |
| 3. RX_ER in the preamble or on the SFD | `receive_error` collected only in state BODY | collected from the first byte with RX_DV | host-test, 2 cases | frame answered, no count | passed |
| 4. receiver starts inside a frame after an rx reset or RXC loss | `rx_mac` left reset in IDLE and started on any 0x55 or 0xD5 with RX_DV high | leaves reset in DISCARD, so a frame starts only where RX_DV rises | host-test, 3 cases | inner read answered, seq advanced | passed |
| 5. rx reset counts an FCS error | the FCS error toggle reset by `rx_rst_n`, its target by `core_rst_n` | the toggle is reset with its target, the core reset taken to rx_clk | host-test | 2, 2, 3, 4, 4 against 1, 1, 2, 2, 2 | passed |
| 6. rx or tx soft reset splits a crossing count | `rx_rst_n` and `tx_rst_n` asserted from a core_clk register, asynchronous to the side's clock, while `committed`, `committed_gray` and `frame_base` step on `commit_q`, which the same reset clears | the soft reset is taken to the side's clock and clears a `soft_reset_sync` on an edge; the side reset also enters the committed step's enable as a plain input | top-level assertion in `side_resets`, `resets` | 5 of 5 rx falls and 3 of 5 tx falls off an edge | passed |
| 7. REPLAY_TIMEOUT = 1 | the time-out set `resend_pending` before the sender could fetch a waiting new frame, and the rewind had priority | a time-out resend waits while a new frame waits; a host request still goes first | `replay_timeout_one` | 81 duplicates, time limit | passed |
| 8. REPLAY_TIMEOUT written while stopped | the timer reloads only on a restart, and a write while it stood at zero restarted nothing | a new value starts a timer that stands at zero; a running one keeps its loaded value | `replay_timeout_write` | no resend 132 us after the write | on the wire 116.0 us after the write (100 us, the write's transit and the frame's copy) |
| 9. C array unaligned addresses | `is_c2` and `is_c1` ignored address bits 1:0 | both require bits 1:0 zero | host-test, 6 addresses | 12 checks failed | passed |

The Murphi host link model already lets a time-out rewind only when no new frame waits
(`transmit_next = ring_next`), so it needed no change for fault 7.

Fault 6 cannot be shown in a zero-delay simulation. The top-level check asserts the property that
removes the window instead: every fall of `rx_rst_n` while RXC runs, and of `tx_rst_n` while PLL B
is locked, comes in the same time step as a rising edge of that clock. On release 1.3 the check
failed on all five rx soft resets of `side_resets` and on three of its five tx soft resets; in the
PLL model core_clk and tx_clk edges meet every 40 ns, so one tx fall in four passes by chance.

The first mend of fault 1 gave the MAC a `reset_sync` of its own on `tx_rst_n & core_rst_n`. It
released three tx cycles after the FIFO's read side, so `tx_reset_first_cycle` failed (a frame
offered in the first cycle after a tx reset was not taken). The MAC now ANDs `tx_rst_n` with the
core reset's own synchronizer, and the scenario passes.

The first mend of fault 8 restarted the timer on every new value. That changed the documented rule
for a running timer, and `replay_timeout_write` failed its first step (a resend 175.1 us after the
frame instead of 300 us). A new value now starts only a timer that stands at zero.

Other pulse and toggle crossings with two resets: the bank soft reset request (`pulse_sync`,
`core_base_rst_n` to `sram_base_rst_n`) has both sides on resets that follow the same board reset
and PLL A lock. The RXC watchdog's divider runs on the board reset and its synchronizer on the core
base reset; after a PLL A relock with RXC stopped it can see one false edge and release the rx
reset's asynchronous term for 320 ns, but the rx `soft_reset_sync` needs three RXC edges to
release, so `rx_rst_n` stays low. Neither was changed.

Left: the host port testbench's rx reset case uses gaps of 37 and 41 byte times, chosen from a
sweep of 21 to 45, because the fault shows only where the reset ends inside the outer frame; its
held-reset variant does not depend on the gap. The top-level reset edge check requires at least
one checked fall per side that was asked to reset, not one per request.
