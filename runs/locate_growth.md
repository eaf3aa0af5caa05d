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
| search lane with two rank units and return queues | 6,737 | 17 | 7,410 | 18 | | |
| rank unit | 819 | 0 | 900 | 0 | | |
| search lane without its rank units | 5,099 | 17 | 5,608 | 18 | | |
| collector | 2,592 | 24 | 2,851 | 26 | | |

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
