# Growth of the units with locate

Locate may grow the lanes, the rank units and the collector by a tenth at most, measured on the
out-of-context flow of release 1.0. We ran that flow on commit b42148a, in a worktree of its own
with a build folder of its own:

    make search-ooc rank-ooc
    make $(BUILD)/feed/ooc/collector.pnr.json

Each unit is synthesized alone with `synth_ecp5` (the lane with `-nowidelut`, as its rule has it)
and placed and routed with `nextpnr-ecp5 --out-of-context` at 133 MHz. The LUT4 column is
nextpnr's "Total LUT4s" before packing, which counts logic, carry and LUT RAM cells alike, so
carry cells are included. The limit is the release 1.0 figure plus a tenth, rounded down.

| Unit | Release 1.0 LUT4 | Release 1.0 EBR | Limit LUT4 | Limit EBR | Locate LUT4 | Locate EBR |
|---|---|---|---|---|---|---|
| search lane with two rank units and return queues | 6,737 | 17 | 7,410 | 18 | 8,616 | 18 |
| rank unit (low, with walk results) | 819 | 0 | 900 | 0 | 887 | 0 |
| search lane without its rank units | 5,099 | 17 | 5,608 | 18 | 6,910 | 18 |
| collector | 2,592 | 24 | 2,851 | 26 | 2,592 | 24 |

The lane without its rank units is the lane's figure less twice the rank unit's. Note that the lane
maps its rank units without wide LUT muxes, and a rank unit synthesized that way alone takes 838
LUT4 (580 logic, 258 carry) instead of 819, so the lane's own share lies between 5,061 and 5,099.
The locate column must be filled the same way, by subtraction of the rank unit's own run.

Report lines of the three runs:

    search_lane  Total LUT4s: 6737 (logic 4335, carry 1112, RAM 860, RAMW 430), DP16KD 17
                 ERROR: Max frequency for clock 'clk': 132.01 MHz (FAIL at 133.00 MHz)
    rank_unit    Total LUT4s: 819 (logic 561, carry 258), DP16KD 0
                 Max frequency for clock 'clk': 160.46 MHz (PASS at 133.00 MHz)
    collector    Total LUT4s: 2592 (logic 1498, carry 422, RAM 448, RAMW 224), DP16KD 24
                 Max frequency for clock 'clk': 142.05 MHz (PASS at 133.00 MHz)

`feed-ooc` prints the collector's packed logic cells (`TRELLIS_COMB`, 2,734), which also count
the feed-through LUTs that packing adds. That figure is not used here. The lane's miss of 133 MHz
is the known one of release 1.0, and it does not change the counts.

## With locate

The locate column comes from the same rules on commit 80c762d (`make search-ooc rank-ooc` and the
collector's rule, build folder of its own). The high rank unit is built without the walk results
and keeps release 1.0's 819 LUT4, so the lane without its rank units is 8,616 - 887 - 819. The
collector's RTL did not change.

    search_lane  Total LUT4s: 8616 (logic 5754, carry 1242, RAM 1080, RAMW 540), DP16KD 18
                 Max frequency for clock 'clk': 135.50 MHz (PASS at 133.00 MHz)
    rank_unit    Total LUT4s: 887 (logic 629, carry 258), DP16KD 0
                 Max frequency for clock 'clk': 228.68 MHz (PASS at 133.00 MHz)
    collector    Total LUT4s: 2592 (logic 1498, carry 422, RAM 448, RAMW 224), DP16KD 24
                 Max frequency for clock 'clk': 129.35 MHz (FAIL at 133.00 MHz)

The rank unit (+8.3%), the collector (no change) and every block RAM count are within a tenth.
The lane is not: 8,616 LUT4 against 7,410, 27.9% more than release 1.0 (35.5% for the lane without
its rank units). Most of the growth is logic (+1,419 LUT4), against +330 in LUT RAM and +130 in
carry. By the synthesis estimates of the lane's writer it went to the walk-result and walk plan
path (about 650, eight slots held in registers and decided with per-slot multiplexers), the lookup
queues doubled to 64 entries (about 180), the pick's choice between context and walk plans (135),
the take side and the rank unit's walk terms (115), the located finish (115) and the per-context
walking flags (105).

Forms tried, each run through the lane's tests (`search-test` 28 passed, `lane-test` 16,038
passed) and the out-of-context rule:

| Form | LUT4 | EBR | Fmax (MHz) | Result |
|---|---|---|---|---|
| first working form | 8,629 | 18 | 138.2 | over by 16.5% |
| walk results judged a cycle later | 8,547 | 18 | 132.4 | misses 133 MHz |
| committed form (80c762d) | 8,616 | 18 | 135.5 | over by 16.3% |
| walk lookups in an 8-entry queue of their own beside 32-entry bank queues, one-hot walking flags, position fields written in place | 8,283 | 18 | 126.5 | over by 11.8%, misses 133 MHz |

The last form was built on a branch of its own and not merged, because it loses 9 MHz out of
context for 333 LUT4. Its critical paths were the free-context choice and the walk plan's record
length into the walk queue's LUT RAM. Registering the walk queue's input moved the miss to the
free-slot choice at 123.1 MHz. Fewer walk slots would save about 110 LUT4, but the lane's locate
rate runs already show the step engine waiting for a free slot. The rank unit's first form, with
R and the code in the candidate accumulators, measured 1,032 LUT4 and was replaced.

The collector met 133 MHz at release 1.0 (142.05 MHz) and misses it here at 129.35 MHz on the
same RTL, so its margin depends on placement. That is not a locate figure, but the release step
`ooc` sees it.
