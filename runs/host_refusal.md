# Host refusal path and the lane on three seeds

Runs on 12b569f (before) and on 39a691d, 126b411 and 6be8f73 of this change, with Yosys 0.69,
nextpnr-ecp5 0.11.1 and Verilator 5.046, on the build machine beside other jobs, at most four
cores.

## Cause

The release 1.2 record put seed 2's miss (84.7 MHz) and the worst path of seed 4 on the register
map's refusal decision, because the path's cells carry names such as
`host.registers.refuse_now_TRELLIS_FF_DI_Q_...`. Those names are made by Yosys `autoname` from
whatever named net lies a few cells away, and they do not say which logic a LUT holds. We
therefore named the registers at both ends of each path and in the fan-in of its LUTs. The
netlist was synthesized once more with every flip-flop tagged with the register that drives it,
and the tags were carried over to the placed netlist by matching the two structures (78,295 of
78,395 cells of the release 1.2 design, 6,548 of 6,596 of the host port). The scripts for this
stayed outside the project.

| Run | Worst core path | Registers at its ends and in its fan-in |
|---|---|---|
| whole design, seed 2 (release 1.2) | 11.81 ns | `commands.write_count` through the SPI handshake (`spi_busy`, the SPI master's `busy`) and `body_take` into the enable of `commands.buffer_valid`, the fetch enable, via one LUT at (83,30) |
| whole design, seed 4 (release 1.2) | 9.36 ns | a command unit register, then `registers.decoded`, `refuse`, `to_search`, `mode_change` and `drained` (`mode_waiting`) through the handler's decision into `handler.reads_left` |
| host port alone, seed 1 | 7.00 ns | `commands.command_op` into the enable of `commands.gathered` |
| host port alone, seed 2 | 7.26 ns | the same |
| host port alone, seed 3 | 6.74 ns | `commands.state` and the refusal terms of `mode_waiting` into `handler.reads_left` |

So the refusal reached the frame handler on seed 4 and on the host port's seed 3, but seed 2's
miss has no register of the register map in its fan-in. It starts at the flash write count,
whose 16-bit zero test fed `spi_valid`, the SPI master's ready and the command buffer's fetch
enable within one cycle. On seeds 1 and 2 of the host port alone the worst path runs inside the
command unit, from `command_op` to `gathered`.

## Fix

* 39a691d: `write_ready`, `mode_waiting` and `load_done` of the register map are registers,
  loaded with their expressions on the next value of each term (the refusal, the decoded
  selects, the drained and settled flags, the load word's valid and the MDIO master's busy flag
  through a new `finishing` output). They equal the old combinational outputs in every cycle, so
  nothing is visible at the bus, the registers or the ports, and the rules of the interface
  document hold unchanged. A check in the register map compares the two in every cycle.
* 126b411: the command unit keeps the zero test of its flash write count in a register
  (`write_left`), with its own check in every cycle.

No path now runs from the register map's logic into the command unit or the frame handler within
one cycle. Every output of `host_registers` that reaches them (`write_ready`, `mode_waiting`,
`load_done`, `read_data`, `search_mode`, `core_reset_pending`) is driven by a flip-flop after
`proc`, where before `write_ready` came from a multiplexer and `mode_waiting` and `load_done`
from gates.

## Host port alone

`make host-ooc`, targets 167 MHz for rx_clk and tx_clk and 133 MHz for core_clk.

| Commit | LUT4 | DFF | core_clk, seeds 1, 2, 3 (MHz) | rx_clk | tx_clk |
|---|---|---|---|---|---|
| 12b569f | 4,172 | 3,108 | 142.92, 137.67, 148.28 | 198.37, 182.15, 176.37 | 177.05, 193.24, 196.97 |
| 39a691d | 4,198 | 3,111 | 139.55, 144.82, 139.16 | 194.67, 182.58, 183.69 | 180.80, 185.91, 190.69 |
| 126b411 | 4,247 | 3,112 | 147.93, 143.88, 149.66 | 174.55, 189.61, 193.35 | 191.35, 186.12, 192.94 |

The host port stays 1,047 LUT4 over its 3,200 budget, 75 more than before. Worst core paths after
126b411:

| Seed | Path | Ends |
|---|---|---|
| 1 | 6.76 ns | `handler.head` through the handler's decision into the enable of `handler.offset`; the register map's `mode_waiting` and `core_reset_pending` enter as flip-flop outputs only |
| 2 | 6.95 ns | the command buffer's block RAM output (4.26 ns clock to output) into `commands.gathered` |
| 3 | 6.68 ns | the transmit framer's state into the enable of its status snapshot |

    host port alone, seed 2 before:
    Info:   clk-to-q  0.40  0.40 Source core_rst_n_LUT4_D_Z_TRELLIS_FF_Q_1_DI_LUT4_Z_D_CCU2C_S0_A1_LUT4_C_Z_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q_2.Q
    Info:      logic  0.18  4.87 Source registers.refuse_now_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_C_Z_LUT4_Z_B_LUT4_D_Z_LUT4_Z.F
    Info:      setup  0.00  7.26 Source commands.fetch_LUT4_Z_D_LUT4_D_B_LUT4_Z_C_LUT4_D_Z_LUT4_B_Z_LUT4_B_Z_LUT4_D_5_Z_TRELLIS_FF_CE_Q_LUT4_A_Z_LUT4_Z_22_D_LUT4_Z_A_TRELLIS_FF_Q.CE
    host port alone, seed 2 after:
    Info:   clk-to-q  4.26  4.26 Source commands.buffer.0.0.DOB0
    Info:      setup  0.00  6.95 Source registers.load_done_next_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_D_Z_LUT4_C_1_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2.M

The first source is `commands.command_op` and the LUT named after `refuse_now` holds part of the
command unit's next-state logic. The sink after the fix is `commands.gathered`, although its
name starts with the register map's `load_done_next`.

## Whole design

`make synth` and `make pnr-seeds` on 126b411 (synthesis 1b3cbb48, 30,911 LUT4 and 41,552
flip-flops in Yosys against 30,825 and 41,548 for release 1.2), two seeds side by side at a time:

    run                                rx_clk       tx_clk     sram_clk     core_clk   LUTs    FFs  EBR  verdict
    ac1747bf8ef46b27-seed1              187.8        196.5        167.4        114.2  53128  41028  156  met
    d9700ddb19ee6b2f-seed2              194.0        175.8        155.6        112.0  53128  41028  156  met
    c3b71f80168e0632-seed3              188.1        186.8        153.3        110.6  53128  41028  156  FAILED
    d6f61c07c8ef33fe-seed4              185.7        194.9        163.9        110.8  53128  41028  156  met
    3 passed, 1 failed

| Seed | core_clk, release 1.2 | core_clk now | Worst core path now |
|---|---|---|---|
| 1 | 111.2 | 114.2 | 8.76 ns, bank 2's pick register into its lookup link |
| 2 | 84.7 | 112.0 | 8.93 ns, the cutter's `ambiguous` and `pending` through a credit link into its seed number |
| 3 | 102.1 | 110.6 | 9.04 ns, bank 3's pick register into its lookup link |
| 4 | 106.8 | 110.8 | 9.02 ns, lane 3's free context into `admit_context` |

Every clock is met on every seed with no hold violation, and no worst core path is in the host
port. Seed 3 fails on a crossing instead. The core reset synchronizer's output reaches the reset
of bank 1's `sram_view` stage in 6.80 ns against the 6.67 ns bound of core to sram, 3.84 ns of it
in one route from (20,11) to (65,45). The path is a reset assertion outside the host port, it
moved with the placement, and it stays open. The committed seed and seeds 2 and 4 meet every
clock and bound.

## Lane alone

`make search-ooc` on 6be8f73, whose lane RTL is that of 12b569f, target 133 MHz, 8,298 LUT4,
5,131 DFF and 18 DP16KD:

    search_lane-seed1 135.46 MHz against 133: met
    search_lane-seed2 134.79 MHz against 133: met
    search_lane-seed3 134.21 MHz against 133: met
    lane out of context: 3 passed, 0 failed

The seeds are the host port's, chosen before the lane was run on them. The lane's earlier figure
of 139.74 MHz was nextpnr's default seed, which places differently from `--seed 1` (135.46 MHz);
a run without `--seed` on the same netlist gave 139.74 MHz again. Seed 4, outside the list,
misses at 132.75 MHz (`ERROR: Max frequency for clock 'clk': 132.75 MHz (FAIL at 133.00 MHz)`),
so the lane's margin over 133 MHz is below 2% on three seeds of four.

`make -k ooc` then passed every rule in 5 min 42 s, one rule after another: rank unit 228.68 MHz,
the lane as above, bank port 162.89, SRAM controller 236.74 (at 200), the host port as in the last
row above, cutter 178.8, prefix table 189.8 and collector 161.7 MHz.

## Rules seen to fail

* `make search-ooc SEARCH_OOC_MHZ=135`: seed 1 met at 135.46 MHz, seeds 2 and 3 missed (nextpnr
  exit 1), `lane out of context: 1 passed, 2 failed`, and make stopped with an error.
* `make host-ooc HOST_OOC_CLOCKS="rx_clk:167 tx_clk:167 core_clk:146"`: seed 2 missed at 143.88
  MHz, `host port out of context: 2 passed, 1 failed`, and make stopped with an error.
* `make host-handshake-bad` builds the host port testbench on a copy of the register map that
  loads `write_ready` from the present drained flag instead of its next value. The check stops it:
  `host_registers: ready 0, waiting 0, done 1 registered against 1, 0, 1 from the terms`.
* A copy without the index-incomplete term of `refused_next` passed the host port testbench
  before the new case below was added, and the check stopped it after.
* A copy of the command unit that clears `write_left` one byte early was stopped by its check:
  `command_unit: write_left 0 with 1 bytes to write`.

## Tests

* `make host-test`: 254 passed, 0 failed (248 before). The new case holds the engine busy while a
  mode write to search waits in load mode, puts a bank in reset, and expects the write refused at
  once, STATUS bits 4:0 at 10010 and the refused field of ERRORS one higher. It passes on 12b569f
  too.
* `make host-test-bad`: the corrupted ID read fails, as it must.
* `make lint`: 1 passed, 0 failed.
* `make top-host-test` (the host model against the link device, which does not use the RTL):
  40 passed, 0 failed.
* `make top-test` on 126b411, the ten CI scenarios of the whole design: 10 passed, 0 failed in 18
  min. The four other scenarios that exercise the host port, run by `make top-all
  TOP_SCENARIOS="core_reset mode_write_waits lost_status load_reset"`: 4 passed, 0 failed.
* `make top-xcheck` on 126b411: RTL and netlist runs 31 passed each, both planted unknowns
  caught, 4 passed, 0 failed. The new checks sit between `translate_off` and `translate_on`, so
  the netlist has none of them.
* `make mutation-check` with two rows side by side: 9 passed, 0 failed in 8 min 20 s. Rows m08
  and m09 of the register map find their lines by text, which the change left as they were, at
  new line numbers.

## Not run

* `make full` was not run, so the gate-level tests, the coverage run, `top-locate-test`, the rate
  runs and the release summary are not on this change. Of the top-level scenarios, the ten of CI
  and the four named above ran, and the locate scenarios did not.
* `host-handshake-bad` is not in CI's list of checks.
* The README's status and known issues still describe seed 2 of release 1.2 as the refusal path.
