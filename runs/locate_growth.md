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

## Parts of the release 1.1 lane

We measured every part that locate added to the lane by building the lane out of context with that
part removed and reading nextpnr's "Total LUT4s" before packing, on the flow above
(`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --pack-only`, since the figure is
printed before placement). The switches were `ifdef`s in a copy of `search_lane.sv` kept outside
the repository. A removed part was cut at its boundary. Its outputs came from a spare input port
and its inputs went to a spare output port, so synthesis kept the logic on either side of it.
A constant was used only where it removes the part and nothing else (the queue depth, the rank
unit's `WALK` parameter, the variant store's write enable). The row of engine states needs every
other switch set, so it was measured in sequence only, and the return queue row uses release 1.0's
`lane_returns.sv`.

Each part was measured in sequence, removed on top of every part above it in the table, and alone,
removed from the full lane. Only the sequence figures add up, because logic shared by two parts
goes only with the second. The sequence ends with all of locate removed at 6,797 LUT4, 60 above
release 1.0's own run, and that remainder is the last row. Text changes that leave the logic alone
move the lane by up to 27 LUT4 (8,594, 8,612, 8,620 and 8,621 for the same logic), because ABC
maps a reordered netlist differently. The alone figures were therefore built twice, the second time
with the lane's ports reordered, and differences under about 30 LUT4 are noise.

The copy with no part removed measures 8,594 LUT4 against 8,612 for `search_lane.sv` itself, for
that reason. The lane's growth on the copy is 8,594 - 6,737 = 1,857, and the shares below are of
that figure. RAM is nextpnr's RAM and RAMW together. Every 16 x 4 LUT RAM counts 6 LUT4 (4 RAM,
2 RAMW).

| Part | Removed by | In sequence, LUT4 (logic/carry/RAM) | Alone, two builds | Share |
|---|---|---|---|---|
| lookup queues at 64 entries instead of 32 | `DEPTH(2 * CTX)` | 251 (97/10/144) | 251, 265 | 13.5% |
| pick's choice between context and walk lookups (walk bit in the entry, lookup output choice, push choice) | ports | 44 (50/-6/0) | 42, 82 | 2.4% |
| walk slot store (`walk_state`, `walk_lookup`, `walk_entry`, `walk_rank_plan`, `walk_owner`) | ports | 243 (49/14/180) | 179, 182 | 13.1% |
| walk results (judge and decide stages, one 24-bit adder) | ports | 258 (226/32/0) | 263, 287 | 13.9% |
| walk plan stage (update choice, plan and store registers) | ports | 30 (36/-6/0) | 20, 38 | 1.6% |
| walk address arithmetic (offset table, count masks, word counts, sample address) | ports | 154 (124/30/0) | 116, 133 | 8.3% |
| walk slot allocation (live and pending bits, free and issue slot choice) | ports | 32 (36/-4/0) | 78, 82 | 1.7% |
| per-context walking flags (one-hot owner copies and their OR) | ports | 117 (111/6/0) | 61, 104 | 6.3% |
| other per-context locate flags (`located_wait`, `index_error`, owner compares of walk drops and index errors, ready masks, located choice) | ports | 181 (159/22/0) | 128, 196 | 9.7% |
| take side (walk decode, walk rank plan registers, mark mask, feed choice, walk drop) | ports | 1 (7/-6/0) | 3, 22 | 0.1% |
| low rank unit's walk terms, mapped inside the lane | `WALK(0)` | 61 (61/0/0) | 62, 82 | 3.3% |
| hand-off counters (walk cursor, remaining, rank, variant, key) | ports | 116 (98/18/0) | 71, 117 | 6.2% |
| variant store (write choice into entries 56 to 63, read address, occurrence sum) | constant enable | 56 (44/12/0) | 38, 45 | 3.0% |
| located finish (span, locate decision, position read-out and records, located and index-error headers) | ports | 141 (147/-6/0) | 102, 147 | 7.6% |
| locate bit in the seed store and `work_locate` | ports | -2 (-2/0/0) | -21, 23 | -0.1% |
| engine states and the rest (five-bit engine, seven states, three-bit finish, `occurrences` in the search store, index-error output, idle term) | release 1.0 form | 66 (60/0/6) | not built | 3.6% |
| return queue output stage and 52 words of room | release 1.0 file | 48 (48/0/0) | 40, 51 | 2.6% |
| remainder against release 1.0 | | 60 (48/12/0) | | 3.2% |
| total | | 1,857 (1,399/128/330) | | 100% |

The eighth variant interval measured -23 and +24 LUT4 against seven (one compare constant), so it
costs nothing that this flow can see. Release 1.0 kept no variant intervals at all, so the whole
variant store row is the price of keeping them. The locate bit lives in block RAM and one register,
and the budget check of B lives in the host registers, so neither shows here.

Less the rank unit's walk terms (61 inside the lane, 68 in the unit's own run), the lane's own
logic grew by 1,796 on the copy, and 5,099 + 1,796 = 6,895 against the 6,910 recorded above. The
15 between them is the text noise of the copy.

The 290 LUT4 that no estimate named are mainly the other per-context locate flags (181) and the
hand-off counters (116). With the engine states (66), the variant store (56), the return queue
stage (48), the slot allocation (32) and the remainder (60), the parts that no estimate named come
to 557. The parts that were estimated at 1,520 measure 1,300, because the queues (251 against 400),
the pick (44 against 135) and the take side with the rank terms (62 against 115) are smaller than
estimated, while the walk results, plan, store and addresses (685 against 650), the located finish
(141 against 115) and the walking flags (117 against 105) are somewhat larger.

Note the following about the structure, because revision 4 plans around it:

- The walk slots are not held in flip-flops. Synthesis already puts all five slot arrays in LUT RAM
  (30 16 x 4 RAMs, 180 LUT4), and only the one-hot owner copies (`walk_owners`, 112 flip-flops after
  synthesis) and the live and pending bits are registers. The cost lies in the logic around the
  store, the judge and decide stages (258) and the address arithmetic (154), and in 60 bits a slot
  of derived lookup fields (`walk_lookup`, `walk_entry`, `walk_rank_plan`, 16 of the 30 RAMs).
- At 6 LUT4 for every 16 x 4 RAM, a slot store of 8 slots of 75 bits takes 19 RAMs, so 114 LUT4 on
  this count, not 76.

### Locate state in the lane

| Element | Width | Count | Storage in the release 1.1 netlist |
|---|---|---|---|
| `walk_state` (kind 2, steps 4, next base 2, index 24) | 32 | 8 slots | LUT RAM, 8 RAMs, read at the judge |
| `walk_lookup` (sample 1, symbol words 4, count mask 16, row group 16) | 37 | 8 slots | LUT RAM, 10 RAMs, read at the pick |
| `walk_entry` (bank 2, record words 5) | 7 | 8 slots | LUT RAM, 2 RAMs, read at walk issue |
| `walk_rank_plan` (offset 6, code slot 3, mark group 3, mark slot 4) | 16 | 8 slots | LUT RAM, 4 RAMs, read at the take side |
| `walk_owner` (owner 4, rank 3, key 8) | 15 | 8 slots | LUT RAM, 6 RAMs (second read port for walk drops) |
| `walk_owners` (one-hot owner) | 16 | 8 slots | flip-flops, 112 after synthesis |
| `walk_live`, `walk_pending` | 1 each | 8 slots | flip-flops |
| `walk_issue_valid`, `walk_issue_slot`, `walk_free_any`, `walk_free_slot` | 1, 3, 1, 3 | 1 | flip-flops |
| `walking`, `located_wait`, `index_error` | 1 each | 16 contexts | flip-flops |
| `occurrences` in the search store | 4 | 16 contexts | LUT RAM, 1 RAM of the 24 |
| variant intervals (child store entries 56 to 63) | 76 | 8 per context | block RAM, shared with the child store |
| position store (key 8, position 24) | 32 | 8 per context | block RAM, 1 EBR |
| `locate` in the seed store, `work_locate` | 1 | 16 contexts, 1 | block RAM, flip-flop |
| lookup queue entries (walk 1, context or slot 4, bound 1, words 5) | 11 | 4 banks x 64 | LUT RAM, 48 RAMs (24 at release 1.0, 32 x 10) |
| take side registers (`take_walk_plan`, `take_walk_marks`, walk drop, `low_code_slot`, `low_mark_*`) | 16, 12, 4, 22 | 1 | flip-flops |
| result registers (`result_walk`, `result_sample_rank`, `result_offset_code`) | 1, 24, 6 | 1 | flip-flops |
| judge stage (`judged_*`) | 122 | 1 | flip-flops |
| decide stage (`decided_*`) | 63 | 1 | flip-flops |
| plan and store stages (`walk_plan*`, `walk_store*`, offset fields) | 36, 50 | 1 | flip-flops |
| hand-off (`walk_cursor` 24, `walk_remaining` 4, `walk_rank` 3, `walk_variant` 3, `walk_key` 8) | 42 | 1 | flip-flops |
| located finish (`span` 4, `position_index` 4, `position_fill` 2, `position_records` 3, `position_record` 72) | 85 | 1 | flip-flops |

Report lines (nextpnr before packing, and the timing of the full runs):

    search_lane (make search-ooc, b1fd0be)      Total LUT4s: 8612 (logic 5752, carry 1240, RAM 1080, RAMW 540), DP16KD 18
                                                 ERROR: Max frequency for clock 'clk': 131.37 MHz (FAIL at 133.00 MHz)
    rank_unit (make rank-ooc, b1fd0be)          Total LUT4s: 887 (logic 629, carry 258)
                                                 Max frequency for clock 'clk': 228.68 MHz (PASS at 133.00 MHz)
    search_lane (make search-ooc, b42148a)       Total LUT4s: 6737 (logic 4335, carry 1112, RAM 860, RAMW 430), DP16KD 17
                                                 ERROR: Max frequency for clock 'clk': 132.01 MHz (FAIL at 133.00 MHz)
    copy, no part removed (--pack-only)          Total LUT4s: 8594 (logic 5734, carry 1240, RAM 1080, RAMW 540)
    copy, every part removed (--pack-only)       Total LUT4s: 6797 (logic 4383, carry 1124, RAM 860, RAMW 430)

On this machine the lane measures 8,612 LUT4 against the 8,616 recorded for 80c762d (one carry
cell and two logic LUTs fewer), and 131.37 MHz against 135.50 MHz, which misses 133 MHz. The rank
unit and release 1.0's lane match their records. The part runs were packed only, not placed, so
they give no timing. The copy with its switches was not run through the lane's testbenches, which
is not needed for a count but means the removed forms were never simulated.

## Revision 4 lane

The revision 4 lane (commit 5b08fdd, merged as 1d8ca38) was measured with the rules of release 1.0
(`make search-ooc rank-ooc`, `synth_ecp5 -nowidelut` for the lane, nextpnr out of context at
133 MHz, default seed). The high rank unit is the same file built with `WALK` clear, run alone in
a scratch folder with the same commands. The collector row is the `ooc` step of the release 1.2
build (commit 536d8f3), after the collector's read address became a register for the whole-design
timing (the run record "Place and route of the revision 4 update image"). That register and its
next-state slots add 229 LUT4 to release 1.0's 2,592 and leave 30 below the limit.

| Unit | Limit LUT4 | LUT4 | logic | carry | RAM + RAMW | EBR (limit) | Fmax alone (MHz) |
|---|---|---|---|---|---|---|---|
| search lane with both rank units and return queues | 7,410 | 8,298 | 5,600 | 1,210 | 1,488 | 18 (18) | 139.74 |
| low rank unit (`WALK` set) | 900 | 887 | 629 | 258 | 0 | 0 | 228.68 |
| high rank unit (`WALK` clear) | 900 | 810 | 552 | 258 | 0 | 0 | 256.34 |
| lane's own logic (lane less both rank units) | 5,608 | 6,601 | | | | 18 (18) | |
| collector (a752ff9, registered read address) | 2,851 | 2,821 | 1,745 | 404 | 672 | 24 (26) | 161.7 |

The lane's own logic is 8,298 - 887 - 810 = 6,601 LUT4, 29.5% above release 1.0's 5,099 and
993 over its limit. Against release 1.1's lane (8,616 in its record, 8,612 on this machine) the
lane is 314 LUT4 smaller, of which the lookup queues at 32 entries give about 250 and the per-context
walking and located flags, now a count in LUT RAM and a queue, most of the rest, while the walk
heads, the loader, the reservation limit and the per-bank reserved words add back about 150.

The lane's Fmax alone on the default seed is 139.74 MHz. The same netlist placed with seeds 2, 3
and 4 gave 134.79, 134.21 and 132.75 MHz, so the margin over 133 MHz is thin on other seeds. The
out-of-context rule runs the default seed only. A form with 4 walk slots instead of 8 (the same RTL
with `WALK_SLOTS` 4, not simulated) measured 8,243 LUT4 and 133.00 MHz, which fails the rule, so
fewer slots save 55 LUT4 and were not kept.

    search_lane  Total LUT4s: 8298 (logic 5600, carry 1210, RAM 992, RAMW 496), DFFs 5131, DP16KD 18
                 Max frequency for clock 'clk': 139.74 MHz (PASS at 133.00 MHz)
    rank_unit    WALK=0: Total LUT4s: 810 (logic 552, carry 258), 256.34 MHz (PASS at 133.00 MHz)

## Parts of the revision 4 lane

We measured the revision 4 lane (1d8ca38) part by part with the method of the release 1.1 section
above, on copies of its `search_lane.sv` and `lane_returns.sv` with `ifdef` switches, kept outside
the repository. Most parts were cut at their boundaries through the spare ports. A constant or
another form was used where that removes the part and nothing else:

- The pick was given release 1.0's form. No walk head is chosen, and each bank's reserved words
  are decoded from `pick_bank` as release 1.0's return queues did.
- The rank unit's walk terms were removed with `WALK(0)` and the variant store with its write
  enable.
- The held counts were removed by a switch in the `lane_returns.sv` copy.
- The last return queue row uses release 1.0's `lane_returns.sv`, without the `reserve_space` port.

The engine states row needs every other switch set, so it was measured in sequence only. The
alone figures were built twice, the second time with the spare ports moved to the front of the
port list.

Unchanged, the lane measures 8,298 LUT4 with `--pack-only`, the same as the `make search-ooc`
figure, and release 1.0's lane measures 6,737. The copy with no switch set measures 8,306 (8,305
with the ports reordered), so the growth on the copy is 8,306 - 6,737 = 1,569. The shares below
are of that figure. The sequence ends at 6,794 LUT4 with every part removed, 57 above release 1.0.
RAM is nextpnr's RAM and RAMW together.

| Part | In sequence, LUT4 (logic/carry/RAM) | Alone, two builds | Share |
|---|---|---|---|
| walk heads and loader (due bits and their banks, loader turn and choice, head slot and record words) | 69 (69/0/0) | 69, 61 | 4.4% |
| pick alternation and per-bank reserved words (`prefer_walk`, choice of walk head or queue head, walk lookup output choice, `pick_space`) | 99 (99/0/0) | 104, 98 | 6.3% |
| walk slot store (`walk_slots`, `walk_lookup`, `walk_words`, `walk_rank_plan`, 28 16 x 4 RAMs) | 148 (-20/0/168) | 143, 163 | 9.4% |
| walk results (judge and decide stages, one 24-bit adder) | 288 (250/38/0) | 291, 277 | 18.4% |
| walk plan and store stages (update choice, plan and store registers) | 39 (45/-6/0) | 62, 35 | 2.5% |
| walk address arithmetic (offset table, count masks, word counts, sample address) | 159 (141/18/0) | 127, 125 | 10.1% |
| walk slot allocation (live bits, free slot choice) | 12 (6/6/0) | 33, 35 | 0.8% |
| live-walk counts and located queue (`walk_count` LUT RAM, count stage, `walking`, `located_fifo`, `located_error`) | 106 (70/12/24) | 101, 109 | 6.8% |
| hand-off counters (walk cursor, remaining, rank, variant, key) | 91 (73/18/0) | 143, 125 | 5.8% |
| variant store (write choice into entries 56 to 63, read address, occurrence sum) | 77 (65/12/0) | 69, 64 | 4.9% |
| located finish (span, locate decision, position read-out and records, located and index-error headers) | 147 (153/-6/0) | 139, 128 | 9.4% |
| return queue reservation limit (held counts in `lane_returns`) | 80 (26/54/0) | 93, 102 | 5.1% |
| take side (walk decode, walk rank plan registers, mark mask, feed choice) | 38 (38/0/0) | 34, 28 | 2.4% |
| low rank unit's walk terms, mapped inside the lane (`WALK(0)`) | 43 (49/-6/0) | 91, 87 | 2.7% |
| locate bit in the seed store and `work_locate` | 5 (5/0/0) | -14, -24 | 0.3% |
| engine states and the rest (five-bit engine, seven states, three-bit finish, `occurrences` in the search store, located pop, index-error output, idle term) | 69 (63/0/6) | not built | 4.4% |
| return queue output stage, two-cycle free, `reserve_space` and 52 words of room | 42 (36/6/0) | 161, 110 (with the held counts) | 2.7% |
| remainder against release 1.0 | 57 (105/-48/0) | | 3.6% |
| total | 1,569 (1,273/98/198) | | 100% |

The alone pairs differ by up to 27 LUT4 for the lane's own parts and by 51 for the return queues
in release 1.0's form, so differences of that size are noise. The remainder has 48 carry LUT4
fewer than release 1.0, which matches the three 16-bit carry chains that the context choices
(`lowest`) used there and that the priority chains of the present form no longer need. That is a
timing change and not part of locate. A first batch of runs was
discarded because a spare-port range one bit short held `decided_valid` at zero (the position
store's block RAM disappeared from the count). All ranges were then widened by eight bits and
every run was repeated.

### Against the allowance

The lane's own logic may grow by 509 LUT4 (5,608 against 5,099). It grew by 1,502 on the committed
run (8,298 less 887 and 810 for the rank units, 1,493 with the recorded 819) and by 1,526 on the
copy, less the 43 of rank terms.

The parts that kept their release 1.1 structure come to 955, nearly twice the allowance:

- The walk results (288) and the address arithmetic (159) are 447 together, 88% of the allowance,
  and stand as in release 1.1 (258 and 154 there). The walk row address and word counts were not
  moved onto the step engine's adders.
- The located finish (147), the hand-off counters (91), the variant store (77) and the engine states
  (69) make 384, three quarters of the allowance.
- The plan and store stages, the take side, the locate bit and the return queue stage make the
  other 124.

The parts that revision 4 rebuilt or added come to 514, about the whole allowance by themselves:

- The slot store takes 148, twice the 76 estimated in case LS-1 of the design review. A 16 x 4 RAM
  counts 6 LUT4, and a slot holds 105 bits in 28 RAMs (47 of state and owner, 37 of formed lookup,
  5 of record length, 16 of rank plan), not 75 bits.
- The issue side (heads, loader, alternation, registered reserved words) takes 168 against the 135
  estimated there for a per-bank choice.
- The held counts that case LS-5 added take 80, of which 54 are carry.
- The live-walk counts with the located queue (106) and the slot allocation (12) take the rest.

The savings against release 1.1 are the 64-entry queues (251), the per-context flags (298 there,
106 for the counts and located queue here) and part of the slot store (243 there). On the copies
the lane's own growth fell by 270 LUT4, from 1,796 to 1,526, where reaching the allowance needed a
fall of about 1,290.

Report lines (nextpnr before packing):

    search_lane (--pack-only, 1d8ca38)          Total LUT4s: 8298 (logic 5600, carry 1210, RAM 992, RAMW 496), DP16KD 18
    search_lane (--pack-only, b42148a)          Total LUT4s: 6737 (logic 4335, carry 1112, RAM 860, RAMW 430), DP16KD 17
    copy, no part removed                       Total LUT4s: 8306 (logic 5608, carry 1210, RAM 992, RAMW 496), DP16KD 18
    copy, ports reordered                       Total LUT4s: 8305 (logic 5607, carry 1210, RAM 992, RAMW 496), DP16KD 18
    copy, every part removed                    Total LUT4s: 6794 (logic 4440, carry 1064, RAM 860, RAMW 430), DP16KD 18

The rank unit figures in this part table (887 and 819) are those recorded above, since
`rank_unit.sv` has not changed since b1fd0be. The part runs were packed only, not placed, so they
give no timing. The copies with their switches were not run through the lane's testbenches.

## Revision 5 lane

In revision 5 (commit 4d1f76e) a context walks its own seed's occurrences on its low bound's
lookups and the step engine's stages, with no walk slots. We measured it with the rules of
release 1.0 (`make search-ooc`, `synth_ecp5 -nowidelut`, nextpnr out of context at 133 MHz). The
rank units have not changed since 62b2bef, and their pack-only runs repeated here give the recorded
887 (`WALK` set) and 810 (`WALK` clear). The collector's RTL has not changed since a752ff9, so its
row is the one recorded for revision 4 and was not run again.

| Unit | Limit LUT4 | LUT4 | logic | carry | RAM + RAMW | EBR (limit) | Fmax alone (MHz) |
|---|---|---|---|---|---|---|---|
| search lane with both rank units and return queues | 7,410 | 7,552 | 5,120 | 1,130 | 1,302 | 18 (18) | 135.12 |
| low rank unit (`WALK` set) | 900 | 887 | 629 | 258 | 0 | 0 | 228.68 |
| high rank unit (`WALK` clear) | 900 | 810 | 552 | 258 | 0 | 0 | 256.34 |
| lane's own logic (lane less both rank units) | 5,608 | 5,855 | 3,939 | 614 | 1,302 | 18 (18) | |
| collector (a752ff9) | 2,851 | 2,821 | 1,745 | 404 | 672 | 24 (26) | 161.7 |

The own logic's split is found by subtraction, and the units' own runs map with wide LUTs while
the lane maps without them, so that split is approximate. The lane is 142 LUT4 over its limit and
its own logic 247 over, 756 above release 1.0's 5,099 against an allowance of 509. The rank units,
the collector and every block RAM count are within their limits, and the lane's EBR count is at
its limit.

The rule runs nextpnr without `--seed` and gives 135.12 MHz. The same netlist placed with
`--seed 1` to `--seed 4` gave 136.65, 147.54, 137.08 and 143.02 MHz, so nextpnr 0.11.1's default
is not seed 1. Every run passes 133 MHz. The Fmax of the rank units and the collector are those
recorded above.

| Structure | Commit | Lane LUT4 | Own logic | EBR | Fmax alone (MHz) |
|---|---|---|---|---|---|
| release 1.0 | b42148a | 6,737 | 5,099 | 17 | 132.01 |
| release 1.1, walk slots in registers, 64-entry lookup queues | 80c762d | 8,616 | 6,910 | 18 | 135.50 (131.37 for b1fd0be on this machine) |
| revision 4, walk slots in LUT RAM with walk heads | 1d8ca38 | 8,298 | 6,601 | 18 | 139.74, then 134.79, 134.21 and 132.75 on seeds 2 to 4 |
| revision 5, walks on the contexts | 4d1f76e | 7,552 | 5,855 | 18 | 135.12, then 136.65, 147.54, 137.08 and 143.02 on seeds 1 to 4 |
| limit | | 7,410 | 5,608 | 18 | 133 |

Revision 5 is 746 LUT4 smaller than revision 4 and 1,064 smaller than release 1.1. Its own logic
grew by 756 where release 1.1's grew by 1,811 and revision 4's by 1,502.

### Parts of the revision 5 lane

We repeated the part method of the sections above on a copy of the revision 5 `search_lane.sv`
with `ifdef` switches, kept outside the repository. Each part was cut at its boundary, with its
outputs taken from a spare 1,024-bit input port and its inputs sent to a spare output port, every
range eight bits wider than needed. A constant or another form was used where that removes the
part and nothing else:

- The rank unit's walk terms were removed with `WALK(0)`, and the variant store with its write
  enable and entry choice held at zero.
- The return queue row uses release 1.0's `lane_returns.sv` and drops the lane's per-bank
  `pick_space` registers.
- The timing registers row puts back release 1.0's forms: the child store's output used straight
  from its register, the step's last result pushed in its own cycle and the lookup queue entry
  written from the plan registers.
- The engine states row needs every other switch set, so it was measured in sequence only. It
  takes the engine back to four bits and 16 states, the finish to two bits, `walking` to zero and
  removes `occurrences` from the search store.

Unchanged, the lane measures 7,552 LUT4 with `--pack-only`, and release 1.0's lane measures
6,737. The copy with no switch set measures 7,573 (7,555 with the spare ports moved to the front),
so the growth on the copy is 836 (818). The sequence ends at 6,772 (6,755) with every part removed,
35 (18) above release 1.0. The sequence was built twice, the second time on the reordered copy,
and so was each part alone. Shares are of 836 and rounded. RAM is nextpnr's RAM and RAMW together.
The two builds differ by up to 23 LUT4 in sequence and up to 49 alone (the lookup forming), so
differences of about 30 are noise, as before.

| Part | In sequence, LUT4 (logic/carry/RAM) | Sequence, reordered | Alone, two builds | Share |
|---|---|---|---|---|
| walk judgement (mark and code registered at the load, judge, marks adder, small operand into the stage adder, walk item choice) | 33 (25/8/0) | 2 | 33, 2 | 3.9% |
| walk lookup forming (offset table, count mask, count and symbol words by kind, sample row choice, plan walk and sample bits, rank plan's walk fields) | 196 (182/8/6) | 209 | 220, 171 | 23.4% |
| rank store's walk fields (slot 6 and slot 5 write choice, walk bit through the in-flight queue) | -1 (5/-6/0) | 11 | 64, 26 | -0.1% |
| walk engine states (occurrence cursor adder, interval end, exact seed's variant entry, field updates of a walk) | 97 (53/44/0) | 102 | 102, 80 | 11.6% |
| position store and located finish (position writes, read-out, position records, located and index-error headers, span and locate decision) | 247 (241/6/0), 1 EBR | 239 | 236, 217 | 29.5% |
| variant store (entries 56 to 63, read address, occurrence sum) | 52 (52/0/0) | 29 | 61, 51 | 6.2% |
| take side (walk fields to the rank unit, mark mask) | -10 (-10/0/0) | 19 | 19, -27 | -1.2% |
| low rank unit's walk terms, mapped inside the lane (`WALK(0)`) | 96 (96/0/0) | 82 | 71, 78 | 11.5% |
| return queue stage (registered output, `reserve_space`, 52 words of room) | 38 (38/0/0) | 54 | 68, 53 | 4.5% |
| timing registers of revision 5 (child store output held, step-done push, lookup queue entry) | 30 (30/0/0) | 27 | -18, -44 | 3.6% |
| locate bit in the seed store and `work_locate` | 22 (22/0/0) | 9 | -16, -25 | 2.6% |
| engine states and the rest (five-bit engine, nine walk and position states, three-bit finish, `occurrences`, index-error output) | 1 (1/-6/6) | 17 | not built | 0.1% |
| remainder against release 1.0 | 35 (71/-36/0) | 18 | | 4.2% |
| total | 836 (806/18/12) | 818 | | 100% |

Two of the larger parts were split further on a second copy (7,567 and 7,563 LUT4 unchanged),
each piece removed alone:

| Piece | Alone, two builds |
|---|---|
| span and locate decision | 7, 27 |
| position store, read-out and record assembly | 91, 104, and 1 EBR |
| located and index-error headers | 73, 78 |
| the located exact header's swapped bounds alone (header written in the exact header's order, output changed) | 38, 44 |
| offset table with the walk's count mask, count words and symbol words | 145, 170 |

Less the rank unit's walk terms, the lane's own logic grew by 740 on the copy (736 reordered),
against 756 on the committed run. The walk's own logic on the search path (judgement, lookup
forming and walk engine states) comes to 326, where case WS-1 of the design review needed 74. The
judgement itself is small, with the small operand joining the stage adder's existing choice, but
the lookup forming is not, and most of it is the offset table and the walk's count and word
forming (145 to 170). The kept parts (variant store, located finish, take side, engine states,
return queue stage, locate bit and remainder) come to 385 against 435 in that case. The located
finish is the largest part, and most of it is logic, the record assembly with its read-out (91 to
104) and the headers (73 to 78).

The timing registers and the locate bit measure below zero alone, which means the lane was larger
without them, and their sequence figures are about the noise. The remainder has 36 carry LUT4
fewer than release 1.0 and 71 logic LUT4 more, from the priority chains of `lowest`, which
revision 4 put in for timing. Release 1.0's carry form measured 34 and 71 LUT4 larger on the whole
lane, so the remainder is not a saving.

### Against the allowance

The lane's own logic stands at 5,855 against 5,608. We measured candidate savings on the second
copy, each switch alone and then all together, two builds each. Every form keeps the lane's
outputs except where noted, and none was simulated.

| Candidate | Lane LUT4 saved, two builds | Own logic saved | EBR | Cost and risk |
|---|---|---|---|---|
| record lengths from the reservations: a count of whole records replaces each bank's length queue in the return queues | 190, 183 | 190, 183 | 0 | Every record must arrive at its reserved length. The bank ports answer an unserved lookup with a one-word aborted record, so they would have to send the lookup's full length of aborted words, as they already do for a cut record. That changes the interface and the bank ports, which were not measured. The rate does not change, since only lookups cut off by a bank reset get longer answers. A first form decided the count's empty flag after its adder and placed at 122.43 MHz on seed 1, so the flag is chosen by the pop from the old count, as in `lane_fifo`. |
| pair candidates expanded at the take from the step's two bases, so the rank plan keeps 10 bits for them | 194, 208 | about 65 | 0 | The rest of the fall, about 135, is the rank units' candidate compares, which synthesis shrinks once the candidates are known to come from two bases. Their own runs with a 4-bit input measure 822 and 740, so we count that part to them and give the units a 4-bit input. The rank unit testbench changes with it. The expansion adds a LUT level in front of the take side's registers, and the rate does not change. |
| positions shifted into their record as their samples return, the last record padded with zeros | 53, 34 | 53, 34 | -1 | Position records are written during the walk instead of after it, so the walk waits for the record output once every two or three positions. A seed that ends with an index error or an abort can leave position records in slots that its header does not count, and the collector skips them by the following count, which was not run. |
| mark group and slot of the offset taken from its quarter (offset div 4) and its two low bits | 32, 44 | 32, 44 | 0 | None. The identity holds for all 64 offsets, checked by a script. |
| lookup plan store keeps the row group (bits 17:2) only | 28, -18 | 6 | 0 | None. One 16 x 4 RAM fewer in both builds, the rest is noise. |
| all five together | 417, 418 | about 283 | -1 | Placed out of context at 142.76, 134.10, 134.99 and 133.67 MHz on seeds 1 to 4, against 143.14, 134.79, 142.84 and 142.33 for the unchanged copy. The critical paths on seeds 2 and 3 run from the offset bits of `work` through the lookup forming into `plan_counts` and `plan_symbols_low`, which the mark field change touches, and on seed 4 from the seed store's block RAM into `pattern`. |

With all five, the lane's own logic would be about 5,855 - 283 = 5,572, 36 under the limit, and
the lane with its rank units about 7,552 - 418 = 7,134 against 7,410. A margin of 36 is about the
noise of the method, so these five reach the allowance only if their figures hold in the real RTL.
The estimates below would add margin:

- The rank plan in block RAM. With the candidate change the rank plan is 24 bits wide and fits
  one EBR, which would free its six remaining 16 x 4 RAMs (36 LUT4, estimated). It takes the EBR
  that the positions give back, so the lane stays at 18, and it puts a block RAM output in front of
  the take side's decode, which is a timing risk.
- Walk kinds encoded on the search's step kinds: a first step as a branching single step (all 16
  count words), a later step as an exact single step with its base in `step_last`, and a sample as
  an exact pair's one word. The count mask and word count would then reuse the search's forming,
  which we estimate at 20 to 40 of the 145 to 170 that the walk's table and forming take.

Forms that we measured and that save nothing:

| Form | Lane LUT4 saved, two builds (negative when larger) |
|---|---|
| positions written in place into their field of the record (a demultiplexer instead of the shift) | -151, -170 |
| exact seed's interval kept whole in its variant entry, with the span in position bits 4:1, and reloaded on the pop path after its last walk, so the located header needs no swap | -5, -32 |
| variant entry's low bound in the hi field, so the walk loads it on the pop path | -14, 19 |
| walk's symbol words from the search's own count plus one at a code slot of zero | 0, -20 |
| walk's mark count mask and word count from tables instead of a subtraction and an adder | 8, -19 |
| prefix response written into the context's bounds in a split search store, with no prefix result store (12 RAMs fewer, about 110 logic LUT4 more for the write choice) | -30, -39 |
| release 1.0's carry form of `lowest` | -34, -71 |

The located finish through the search's record writer gave no form cheaper than the present one.
Position records already use the variant records' slot sum, and the headers differ from the
search's mostly in the swapped bounds of the located exact header, whose 38 to 44 LUT4 came back
in full when the bounds were reloaded instead.

Not run: none of the copies, neither the part copies nor the candidate forms, was simulated or
run through `search-test` or `lane-test`, and no candidate form was built for the bank ports,
the rank unit testbench or the collector. The part copies were packed only. Of the candidate forms
only the combined copy was placed, with its spare ports, so its Fmax is a guide and not the lane's
rule. The rank units' and the collector's Fmax and the collector's count were not run again.

Report lines:

    search_lane (make search-ooc, 4d1f76e)      Total LUT4s: 7552 (logic 5120, carry 1130, RAM 868, RAMW 434), DFFs 4671, DP16KD 18
                                                 Max frequency for clock 'clk': 135.12 MHz (PASS at 133.00 MHz)
    same netlist, --seed 1, 2, 3, 4             136.65, 147.54, 137.08, 143.02 MHz (PASS at 133.00 MHz)
    search_lane (--pack-only, b42148a)          Total LUT4s: 6737 (logic 4335, carry 1112, RAM 860, RAMW 430), DP16KD 17
    copy, no part removed                       Total LUT4s: 7573 (logic 5141, carry 1130, RAM 868, RAMW 434), DP16KD 18
    copy, ports reordered                       Total LUT4s: 7555 (logic 5117, carry 1136, RAM 868, RAMW 434), DP16KD 18
    copy, every part removed                    Total LUT4s: 6772 (logic 4406, carry 1076, RAM 860, RAMW 430), DP16KD 17
    rank_unit WALK=1, WALK=0 (--pack-only)      Total LUT4s: 887 (logic 629, carry 258), 810 (logic 552, carry 258)
    the same with a 4-bit candidate input       Total LUT4s: 822 (logic 564, carry 258), 740 (logic 482, carry 258)
    second copy, unchanged                      Total LUT4s: 7567 (logic 5135, carry 1130, RAM 868, RAMW 434), DP16KD 18
    second copy, all five candidates            Total LUT4s: 7150 (logic 4902, carry 1078, RAM 780, RAMW 390), DP16KD 17
