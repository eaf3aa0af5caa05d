SEARCH_BUILD := $(BUILD)/search
LANE_RETURNS_RTL ?= rtl/search/lane_returns.sv
SEARCH_RTL := rtl/common/seed_pkg.sv rtl/search/rank_unit.sv rtl/search/lane_fifo.sv $(LANE_RETURNS_RTL) \
  rtl/search/search_lane.sv
SEARCH_LINKS := rtl/common/credit_link.sv rtl/common/link_pipe.sv
SEARCH_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: search-lint search-cases search-walk-cases search-test search-locate-test search-bad search-rate search-ooc

# LINT
search-lint: $(SEARCH_RTL)
	verilator --lint-only -Wall $(abspath flow/lint.vlt $^) --top-module search_lane

# LANE TESTBENCH
SEARCH_SIM_RTL := rtl/common/seed_pkg.sv rtl/search/rank_unit.sv rtl/search/lane_fifo.sv $(LANE_RETURNS_RTL)

$(SEARCH_BUILD)/lane_dev/sim: $(SEARCH_SIM_RTL) rtl/search/search_lane.sv $(SEARCH_LINKS) tb/search/lane_dev/lane_dev_tb.sv
	mkdir -p $(@D)
	$(SEARCH_VERILATOR) $(abspath $^) --top-module lane_dev_tb -o sim -Mdir $(abspath $(@D)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# CASES
# Each case is seed length, budget, mismatch enable and, for the last two, locate enable. Reads
# carry 3% substitutions so that many seeds reach the one-mismatch search.
SEARCH_CASES := 14_8_1 15_1_1 20_4_1 21_8_1 31_8_1 32_8_1 20_8_0 32_2_0 20_5_1_1 21_8_1_1
SEARCH_MODEL := $(BUILD)/model/seedmodel
SEARCH_CASE_DIR := $(SEARCH_BUILD)/cases

$(SEARCH_CASE_DIR)/done: $(SEARCH_MODEL) tb/search/lane_dev/lane_stimulus.py tb/search/lane_dev/clear_marks.py \
    tests/cases/lane/walk_cases.py
	rm -rf $(SEARCH_CASE_DIR) && mkdir -p $(SEARCH_CASE_DIR)
	$(SEARCH_MODEL) reference --out $(SEARCH_CASE_DIR)/reference.fa --bases 20000 --sequences 3 --seed 5 > /dev/null
	$(SEARCH_MODEL) index --reference $(SEARCH_CASE_DIR)/reference.fa --case $(SEARCH_CASE_DIR)/base > /dev/null
	for config in $(SEARCH_CASES); do \
	  set -- $$(echo $$config | tr _ ' '); dir=$(SEARCH_CASE_DIR)/$$config; \
	  mkdir -p $$dir && ln -sfn $(abspath $(SEARCH_CASE_DIR))/base/index $$dir/index || exit 1; \
	  $(SEARCH_MODEL) reads --reference $(SEARCH_CASE_DIR)/reference.fa --out $$dir/script.txt --reads 30 \
	    --length $$1 --stride 7 --budget $$2 --mismatch $$3 $${4:+--locate $$4} --substitutions 0.03 \
	    --seed $$1$$2$${4:-} || exit 1; \
	  $(SEARCH_MODEL) search --case $$dir --script $$dir/script.txt > /dev/null || exit 1; \
	  python3 tb/search/lane_dev/lane_stimulus.py $$dir/script.txt $$dir/expected.txt $$dir/seeds.txt || exit 1; \
	done
	mkdir -p $(SEARCH_CASE_DIR)/rate && ln -sfn $(abspath $(SEARCH_CASE_DIR))/base/index $(SEARCH_CASE_DIR)/rate/index
	$(SEARCH_MODEL) reads --reference $(SEARCH_CASE_DIR)/reference.fa --out $(SEARCH_CASE_DIR)/rate/script.txt --reads 100 \
	  --length 20 --stride 10 --budget 4 --mismatch 1 --substitutions 0.01 --seed 7
	$(SEARCH_MODEL) search --case $(SEARCH_CASE_DIR)/rate --script $(SEARCH_CASE_DIR)/rate/script.txt > /dev/null
	python3 tb/search/lane_dev/lane_stimulus.py $(SEARCH_CASE_DIR)/rate/script.txt $(SEARCH_CASE_DIR)/rate/expected.txt \
	  $(SEARCH_CASE_DIR)/rate/seeds.txt
	mkdir -p $(SEARCH_CASE_DIR)/rate_locate && ln -sfn $(abspath $(SEARCH_CASE_DIR))/base/index $(SEARCH_CASE_DIR)/rate_locate/index
	$(SEARCH_MODEL) reads --reference $(SEARCH_CASE_DIR)/reference.fa --out $(SEARCH_CASE_DIR)/rate_locate/script.txt \
	  --reads 100 --length 20 --stride 10 --budget 5 --mismatch 1 --locate 1 --substitutions 0.01 --seed 7
	$(SEARCH_MODEL) search --case $(SEARCH_CASE_DIR)/rate_locate --script $(SEARCH_CASE_DIR)/rate_locate/script.txt > /dev/null
	python3 tb/search/lane_dev/lane_stimulus.py $(SEARCH_CASE_DIR)/rate_locate/script.txt \
	  $(SEARCH_CASE_DIR)/rate_locate/expected.txt $(SEARCH_CASE_DIR)/rate_locate/seeds.txt
	mkdir -p $(SEARCH_CASE_DIR)/damaged && cp -r --sparse=always $(SEARCH_CASE_DIR)/base/index $(SEARCH_CASE_DIR)/damaged/
	python3 tb/search/lane_dev/clear_marks.py $(SEARCH_CASE_DIR)/damaged/index 3
	$(SEARCH_MODEL) reads --reference $(SEARCH_CASE_DIR)/reference.fa --out $(SEARCH_CASE_DIR)/damaged/script.txt \
	  --reads 30 --length 20 --stride 7 --budget 5 --mismatch 1 --locate 1 --substitutions 0.03 --seed 2052
	$(SEARCH_MODEL) search --case $(SEARCH_CASE_DIR)/damaged --script $(SEARCH_CASE_DIR)/damaged/script.txt > /dev/null
	python3 tb/search/lane_dev/lane_stimulus.py $(SEARCH_CASE_DIR)/damaged/script.txt \
	  $(SEARCH_CASE_DIR)/damaged/expected.txt $(SEARCH_CASE_DIR)/damaged/seeds.txt
	$(MAKE) --no-print-directory search-walk-cases
	touch $@

# WALK CASES
# located: a reference with exact patterns of 2 to 9 occurrences and one-mismatch seeds of two to
# eight variants planted in it, one pattern of two occurrences whose first walk takes 7 steps and
# whose second is marked at its first step, checked in the model's output. first_steps: seeds whose only lookup at bank 0 is a walk's first
# step of 26 or 24 words, picked from the model's trace of every 20-mer of a reference as a read
# of its own. The trace is large and is removed once read.
WALK_CASES := tests/cases/lane/walk_cases.py

search-walk-cases: $(SEARCH_MODEL) $(WALK_CASES)
	rm -rf $(SEARCH_CASE_DIR)/located $(SEARCH_CASE_DIR)/first_steps
	mkdir -p $(SEARCH_CASE_DIR)/located $(SEARCH_CASE_DIR)/first_steps/candidates
	python3 $(WALK_CASES) planted --out $(SEARCH_CASE_DIR)/located/reference.fa \
	  --script $(SEARCH_CASE_DIR)/located/script.txt
	$(SEARCH_MODEL) index --reference $(SEARCH_CASE_DIR)/located/reference.fa --case $(SEARCH_CASE_DIR)/located > /dev/null
	$(SEARCH_MODEL) search --case $(SEARCH_CASE_DIR)/located --script $(SEARCH_CASE_DIR)/located/script.txt > /dev/null
	python3 $(WALK_CASES) check --seeds $(SEARCH_CASE_DIR)/located/seeds.txt
	python3 tb/search/lane_dev/lane_stimulus.py $(SEARCH_CASE_DIR)/located/script.txt \
	  $(SEARCH_CASE_DIR)/located/expected.txt $(SEARCH_CASE_DIR)/located/seeds.txt
	$(SEARCH_MODEL) reference --out $(SEARCH_CASE_DIR)/first_steps/reference.fa --bases 80000 --sequences 2 --seed 9 \
	  > /dev/null
	$(SEARCH_MODEL) index --reference $(SEARCH_CASE_DIR)/first_steps/reference.fa --case $(SEARCH_CASE_DIR)/first_steps \
	  > /dev/null
	ln -sfn $(abspath $(SEARCH_CASE_DIR))/first_steps/index $(SEARCH_CASE_DIR)/first_steps/candidates/index
	python3 $(WALK_CASES) candidates --reference $(SEARCH_CASE_DIR)/first_steps/reference.fa \
	  --out $(SEARCH_CASE_DIR)/first_steps/candidates/script.txt
	$(SEARCH_MODEL) search --case $(SEARCH_CASE_DIR)/first_steps/candidates \
	  --script $(SEARCH_CASE_DIR)/first_steps/candidates/script.txt \
	  --trace $(SEARCH_CASE_DIR)/first_steps/candidates/trace.txt > /dev/null
	python3 $(WALK_CASES) first-steps --candidates $(SEARCH_CASE_DIR)/first_steps/candidates/script.txt \
	  --trace $(SEARCH_CASE_DIR)/first_steps/candidates/trace.txt --bank 0 --out $(SEARCH_CASE_DIR)/first_steps/script.txt
	rm $(SEARCH_CASE_DIR)/first_steps/candidates/trace.txt
	$(SEARCH_MODEL) search --case $(SEARCH_CASE_DIR)/first_steps --script $(SEARCH_CASE_DIR)/first_steps/script.txt \
	  > /dev/null
	python3 tb/search/lane_dev/lane_stimulus.py $(SEARCH_CASE_DIR)/first_steps/script.txt \
	  $(SEARCH_CASE_DIR)/first_steps/expected.txt $(SEARCH_CASE_DIR)/first_steps/seeds.txt

search-cases: $(SEARCH_CASE_DIR)/done

# RUNS
# Every case runs with stalls on all handshakes. Further runs go without stalls, with long
# latency, with one bank so slow that its return queue runs short of room, with banks that pop
# their links so rarely that the lane runs out of credits, with bank resets of several kinds and
# with a core reset in mid-traffic. The locate cases repeat the slow bank, the credits and the
# core reset, and reset a bank at walk records of every kind. Each run must end in its own
# "N passed, 0 failed" line. With stop_at_failure set, the runs after a failed one are skipped.
# The walk model's directed cases are runs or checks in runs, named by their number:
#   1, 2   first_steps: pairs of 26-word first steps at bank 0 on one room flag with 52 words
#          free, and picks refused at 50 words free
#   3      14_8_1_abort_row and first_steps_abort: a bank reset at a queued search record of 25
#          words and at a first step of 26, each freed at its reserved length
#   4      21_8_1_abort_both: a bank reset at both bound records of one context, freed to a
#          waiting seed only after both
#   5      every run: no record but an aborted header while its context is owed a record;
#          located_slow_bank runs located seeds of 2 to 8 occurrences behind a slow bank
#   6      located: a seed whose first walk takes 7 steps and whose second is marked at once
#   7      20_5_1_1_abort_walk_kinds: bank resets at a walk's first step, later step, mark and
#          sample lookups, each seed aborted with no position record
#   8      every run: no bank picked twice while another waits; required in the credit and slow
#          bank runs
#   9, 12  20_5_1_1_slow_bank and rate_locate_four_banks: walk lookups sent behind the search
#          lookups ahead of them in one queue; every run fails a walk lookup formed while its
#          context is owed a record
#   10     20_5_1_1_crowded: bank 0's credits held until all 16 contexts wait in its queue and a
#          walk lookup joins behind 15
#   11     first_steps: one walk lookup a context behind a slow bank; rate_locate_four_banks:
#          walk lookups held at all four banks' heads are the next four picks, each reserved and
#          sent at its own bank
define search_run
	if [ -z "$$stop_at_failure" ] || [ $$failed -eq 0 ]; then \
	$(SEARCH_BUILD)/lane_dev/sim +case=$(SEARCH_CASE_DIR)/$(1) +seeds=$(SEARCH_CASE_DIR)/$(1)/seeds.txt $(2) \
	  +verilator+quiet > $(SEARCH_BUILD)/$(3).log 2>&1; status=$$?; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SEARCH_BUILD)/$(3).log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$line" | grep -q ' 0 failed'; then \
	    passed=$$((passed + 1)); echo "lane $(3): $$line"; \
	  else failed=$$((failed + 1)); echo "lane $(3): FAILED ($${line:-no result line}), see $(SEARCH_BUILD)/$(3).log"; fi; \
	fi;
endef

define search_locate_runs
	$(call search_run,20_5_1_1,+stall=0 +latency=60,20_5_1_1_nostall) \
	$(call search_run,20_5_1_1,+stall=0 +slow_bank=2 +slow_latency=600 +mixed_queues,20_5_1_1_slow_bank) \
	$(call search_run,21_8_1_1,+stall=0 +pop_stall=97,21_8_1_1_credits) \
	$(call search_run,21_8_1_1,+stall=20 +abort=3000 +abort_bank=1 +abort_mode=walks,21_8_1_1_abort_walks) \
	$(call search_run,20_5_1_1,+stall=0 +abort=6000 +abort_bank=2 +abort_mode=walk,20_5_1_1_abort_walk) \
	$(call search_run,20_5_1_1,+stall=20 +abort=2000 +abort_bank=1 +abort_mode=walk_cut +abort_repeat=3,20_5_1_1_abort_walk_cut) \
	$(call search_run,20_5_1_1,+stall=20 +abort=4000 +abort_bank=3 +abort_mode=cut,20_5_1_1_abort_cut) \
	$(call search_run,21_8_1_1,+stall=20 +reset=4000,21_8_1_1_reset) \
	$(call search_run,damaged,+stall=20 +index_errors,damaged) \
	$(call search_run,20_5_1_1,+stall=20 +abort=2000 +abort_bank=2 +abort_mode=walk_kinds +abort_repeat=4,20_5_1_1_abort_walk_kinds) \
	$(call search_run,20_5_1_1,+stall=0 +slow_bank=0 +slow_latency=600 +hold_bank=0 +hold_at=5000 +hold_for=3000 +crowded,20_5_1_1_crowded) \
	$(call search_run,located,+stall=30 +located_counts,located) \
	$(call search_run,located,+stall=0 +slow_bank=0 +slow_latency=600 +located_counts,located_slow_bank) \
	$(call search_run,first_steps,+stall=0 +latency=60 +slow_bank=0 +slow_latency=600 +first_pairs,first_steps) \
	$(call search_run,first_steps,+stall=0 +latency=60 +abort=3000 +abort_bank=0 +abort_mode=first26,first_steps_abort) \
	$(call search_run,rate_locate,+stall=0 +latency=60,rate_locate) \
	$(call search_run,rate_locate,+stall=0 +credit_hold=5000 +four_banks +mixed_queues,rate_locate_four_banks)
endef

search-test: $(SEARCH_BUILD)/lane_dev/sim $(SEARCH_CASE_DIR)/done search-bad
	@passed=0; failed=0; \
	$(foreach config,$(SEARCH_CASES),$(call search_run,$(config),+stall=30,$(config))) \
	$(call search_run,20_4_1,+stall=0 +latency=8,20_4_1_nostall) \
	$(call search_run,21_8_1,+stall=10 +latency=60,21_8_1_slow) \
	$(call search_run,20_4_1,+stall=0 +slow_bank=2 +slow_latency=600,20_4_1_slow_bank) \
	$(call search_run,20_4_1,+stall=0 +pop_stall=97,20_4_1_credits) \
	$(call search_run,20_4_1,+stall=20 +abort=3000 +abort_bank=1 +abort_mode=split,20_4_1_abort_split) \
	$(call search_run,32_8_1,+stall=20 +abort=5000 +abort_bank=2 +abort_mode=cut,32_8_1_abort_cut) \
	$(call search_run,14_8_1,+stall=0 +abort=8000 +abort_bank=0 +abort_mode=split,14_8_1_abort_split) \
	$(call search_run,21_8_1,+stall=20 +reset=4000,21_8_1_reset) \
	$(call search_run,14_8_1,+stall=20 +latency=200 +abort=1000 +abort_wait=200000 +abort_bank=3 +abort_mode=search25,14_8_1_abort_row) \
	$(call search_run,21_8_1,+stall=20 +abort=3000 +abort_bank=3 +abort_mode=both,21_8_1_abort_both) \
	$(call search_run,rate,+stall=0 +latency=60,rate) \
	$(search_locate_runs) \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
	@$(MAKE) --no-print-directory search-rate

# RATE
# At the rated point (150-base reads, L = 20, stride 10, 1% substitutions, mismatch search on) each
# of the four lanes must finish 12,500 reads a second at 100 MHz, so 14 seeds in 8,000 cycles, with
# locate clear and with locate set at B = 5. The bank model answers after 4 to 60 cycles without
# stalls.
SEARCH_RATE_RUNS := rate rate_locate

search-rate:
	@for run in $(SEARCH_RATE_RUNS); do \
	  line=$$(grep '^rate ' $(SEARCH_BUILD)/$$run.log) || { echo "lane $$run: no rate line in $(SEARCH_BUILD)/$$run.log"; exit 1; }; \
	  set -- $$line; seeds=$$2; cycles=$$5; \
	  reads=$$(( 100000000 * 10 / (cycles * 14 / seeds) / 10 )); \
	  echo "lane $$run: $$seeds seeds in $$cycles cycles, $$(( cycles / seeds )) cycles a seed, $$reads reads/s at 100 MHz (12,500 needed)"; \
	  test $$reads -ge 12500 || exit 1; \
	done

# LOCATE RUNS
# The locate runs of search-test without the planted lanes of search-bad, for the mutation check
# on faults drawn from the walk logic. A failed run ends the target, because a broken lane runs
# every case to its cycle limit. The rate of rate_locate counts as one more run.
SEARCH_LOCATE_CASES := 20_5_1_1 21_8_1_1

search-locate-test: $(SEARCH_BUILD)/lane_dev/sim $(SEARCH_CASE_DIR)/done
	@passed=0; failed=0; stop_at_failure=1; \
	$(foreach config,$(SEARCH_LOCATE_CASES),$(call search_run,$(config),+stall=30,$(config))) \
	$(search_locate_runs) \
	if [ $$failed -ne 0 ]; then echo "lane locate runs stopped at the first failure"; \
	elif $(MAKE) --no-print-directory search-rate SEARCH_RATE_RUNS=rate_locate; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# PLANTED LANES
# The testbench must reject a header that differs from the model in one bit and each planted
# lane below, on the run named with it and by the check named in its grep:
#   release     frees an aborted context while its record at another bank is still outstanding
#   abort_free  frees an aborted context at once, before the rest of its cut walk record is in
#   steps       leaves the walk's steps out of the position
#   late        ends a walked interval one occurrence late, so the rebuilt interval is one too high
#   room        keeps return room for two records of 25 words, not 26
#   mark        skips the mark test on a walk's later steps
#   limit       ends a walk with an index error before its 15th step, not its 16th
# Each sed must change its copy of the lane.
$(SEARCH_BUILD)/release_mutant/search_lane.sv: rtl/search/search_lane.sv mk/search.mk
	mkdir -p $(@D)
	sed 's/busy\[c\] && finished\[c\] && records_owed\[c\] == 2.d0;/busy[c] \&\& finished[c];/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(SEARCH_BUILD)/abort_free_mutant/search_lane.sv: rtl/search/search_lane.sv mk/search.mk
	mkdir -p $(@D)
	sed 's/busy\[c\] && finished\[c\] && records_owed\[c\] == 2.d0;/busy[c] \&\& finished[c] \&\& (records_owed[c] == 2'"'"'d0 || aborted[c]);/' \
	  $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(SEARCH_BUILD)/steps_mutant/search_lane.sv: rtl/search/search_lane.sv mk/search.mk
	mkdir -p $(@D)
	sed 's/work.kind == WALK_SAMPLE ? 7.(work.children\[3:0\]) : walk_marks;/work.kind == WALK_SAMPLE ? 7'"'"'d0 : walk_marks;/' \
	  $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(SEARCH_BUILD)/late_mutant/search_lane.sv: rtl/search/search_lane.sv mk/search.mk
	mkdir -p $(@D)
	sed 's/interval_done <= work.sub_position + 5.d1 == 5.(child_held.hi\[3:0\]);/interval_done <= work.sub_position == 5'"'"'(child_held.hi[3:0]);/' \
	  $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(SEARCH_BUILD)/room_mutant/search_lane.sv: rtl/search/search_lane.sv mk/search.mk
	mkdir -p $(@D)
	sed 's/lane_returns #(.ROOM_WORDS(52)) returns (/lane_returns #(.ROOM_WORDS(50)) returns (/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(SEARCH_BUILD)/mark_mutant/search_lane.sv: rtl/search/search_lane.sv mk/search.mk
	mkdir -p $(@D)
	sed 's/assign walk_marked     = walk_code\[5\];/assign walk_marked     = walk_code[5] \&\& work.kind != WALK_STEP;/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(SEARCH_BUILD)/limit_mutant/search_lane.sv: rtl/search/search_lane.sv mk/search.mk
	mkdir -p $(@D)
	sed 's/work.kind == WALK_STEP && work.children\[3:0\] == 4.d15/work.kind == WALK_STEP \&\& work.children[3:0] == 4'"'"'d14/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(SEARCH_BUILD)/%_mutant/sim: $(SEARCH_SIM_RTL) $(SEARCH_BUILD)/%_mutant/search_lane.sv $(SEARCH_LINKS) \
    tb/search/lane_dev/lane_dev_tb.sv
	$(SEARCH_VERILATOR) $(abspath $^) --top-module lane_dev_tb -o sim -Mdir $(abspath $(@D)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# A planted lane $(1) on case $(2) with options $(3) must fail, and its log must hold $(4).
define search_reject
	! $(SEARCH_BUILD)/$(1)_mutant/sim +case=$(SEARCH_CASE_DIR)/$(2) +seeds=$(SEARCH_CASE_DIR)/$(2)/seeds.txt $(3) \
	  +verilator+quiet > $(SEARCH_BUILD)/bad_$(1).log 2>&1
	grep -q '$(4)' $(SEARCH_BUILD)/bad_$(1).log
	@echo "lane $(1) rejected on $(2): $$(grep -c '$(4)' $(SEARCH_BUILD)/bad_$(1).log) lines '$(4)'," \
	  "$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SEARCH_BUILD)/bad_$(1).log || echo 'stopped by the return queue check')"
endef

SEARCH_PLANTED := release abort_free steps late room mark limit

search-bad: $(SEARCH_BUILD)/lane_dev/sim $(foreach lane,$(SEARCH_PLANTED),$(SEARCH_BUILD)/$(lane)_mutant/sim) \
    $(SEARCH_CASE_DIR)/done
	! $(SEARCH_BUILD)/lane_dev/sim +case=$(SEARCH_CASE_DIR)/20_4_1 +seeds=$(SEARCH_CASE_DIR)/20_4_1/seeds.txt \
	  +corrupt=5 +verilator+quiet > $(SEARCH_BUILD)/bad_header.log 2>&1
	grep -qE '^[0-9]+ passed, 1 failed$$' $(SEARCH_BUILD)/bad_header.log
	@echo "lane altered header rejected: $$(grep -E 'passed, [0-9]+ failed' $(SEARCH_BUILD)/bad_header.log)"
	$(call search_reject,release,20_4_1,+stall=20 +abort=3000 +abort_bank=1 +abort_mode=split,freed while it is owed)
	$(call search_reject,abort_free,20_5_1_1,+stall=20 +abort=2000 +abort_bank=1 +abort_mode=walk_cut +abort_repeat=3,freed while it is owed)
	$(call search_reject,steps,20_5_1_1,+stall=20,ERROR seed [0-9]* record)
	$(call search_reject,late,located,+stall=30,ERROR seed [0-9]*: header)
	$(call search_reject,room,first_steps,+stall=0 +latency=60 +slow_bank=0 +slow_latency=600 +verilator+error+limit+100,reserved beyond its return queue)
	$(call search_reject,mark,20_5_1_1,+stall=20,ERROR seed [0-9]*: header)
	$(call search_reject,limit,20_5_1_1,+stall=20,ERROR seed [0-9]*: header)

# OUT-OF-CONTEXT TIMING
# The lane with both rank units gets about a third of margin over the 100 MHz core clock, on the
# host port's three seeds. Every seed must meet it, and a seed that misses fails the rule. The
# seeds run side by side, one core each.
SEARCH_OOC_MHZ := 133
SEARCH_OOC_SEEDS := 1 2 3
SEARCH_OOC := $(SEARCH_BUILD)/ooc

$(SEARCH_OOC)/search_lane.json: $(SEARCH_RTL)
	mkdir -p $(@D)
	yosys -q -l $(SEARCH_OOC)/synth.log -p "read_slang $^ --top search_lane; synth_ecp5 -top search_lane -nowidelut -json $@"

search-ooc: $(SEARCH_OOC)/search_lane.json
	rm -f $(SEARCH_OOC)/status_* $(SEARCH_OOC)/pnr_*.log $(SEARCH_OOC)/report_*.json
	for seed in $(SEARCH_OOC_SEEDS); do \
	  { nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static --seed $$seed \
	      --freq $(SEARCH_OOC_MHZ) --json $< --log $(SEARCH_OOC)/pnr_$$seed.log \
	      --report $(SEARCH_OOC)/report_$$seed.json > /dev/null 2>&1; echo $$? > $(SEARCH_OOC)/status_$$seed; } & \
	done; wait
	-grep -E "Total (LUT4s|DFFs):|DP16KD:|TRELLIS_(SLICE|RAMW):" $(SEARCH_OOC)/pnr_$(firstword $(SEARCH_OOC_SEEDS)).log | head -6
	@passed=0; failed=0; \
	for seed in $(SEARCH_OOC_SEEDS); do \
	  status=$$(cat $(SEARCH_OOC)/status_$$seed 2>/dev/null || echo none); \
	  line=$$(grep -a "Max frequency for clock" $(SEARCH_OOC)/pnr_$$seed.log 2>/dev/null | tail -1); \
	  fmax=$$(echo "$$line" | sed -n 's/.*: *\([0-9.]*\) MHz.*/\1/p'); \
	  if [ "$$status" = 0 ] && echo "$$line" | grep -q PASS; then verdict=met; passed=$$((passed + 1)); \
	  else verdict="missed, nextpnr exit $$status"; failed=$$((failed + 1)); fi; \
	  echo "search_lane-seed$$seed $${fmax:-no figure} MHz against $(SEARCH_OOC_MHZ): $$verdict"; \
	done; \
	echo "lane out of context: $$passed passed, $$failed failed"; test $$failed -eq 0

# LANE RETURN QUEUES
# The second run sends a word into a queue with nothing reserved, and passes only when the
# queues' own assertion reports it. The third runs the queues with release 1.0's room of 50
# words, and passes only when the testbench finds the queue over-reserved by the two first walk
# steps on one room flag.
LANE_RETURNS_BUILD := $(SEARCH_BUILD)/lane_returns

.PHONY: lane-returns-test

$(LANE_RETURNS_BUILD)/sim: rtl/search/lane_fifo.sv rtl/search/lane_returns.sv tb/search/lane_returns_tb.sv
	mkdir -p $(@D)
	$(SEARCH_VERILATOR) --assert $(abspath $^) --top-module lane_returns_tb -o sim -Mdir $(abspath $(@D)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(LANE_RETURNS_BUILD)/room50/sim: rtl/search/lane_fifo.sv rtl/search/lane_returns.sv tb/search/lane_returns_tb.sv
	mkdir -p $(@D)
	$(SEARCH_VERILATOR) --assert -GROOM_WORDS=50 $(abspath $^) --top-module lane_returns_tb -o sim \
	  -Mdir $(abspath $(@D)) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

lane-returns-test: $(LANE_RETURNS_BUILD)/sim $(LANE_RETURNS_BUILD)/room50/sim
	@passed=0; failed=0; \
	$(LANE_RETURNS_BUILD)/sim +verilator+quiet > $(LANE_RETURNS_BUILD)/run.log 2>&1; status=$$?; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LANE_RETURNS_BUILD)/run.log | tail -1); \
	grep -E '^FAIL|%(Error|Fatal)' $(LANE_RETURNS_BUILD)/run.log | head -20; \
	if [ $$status -eq 0 ] && echo "$$line" | grep -q ' 0 failed$$'; then \
	  passed=$$((passed + 1)); echo "lane returns: $$line"; \
	else failed=$$((failed + 1)); echo "lane returns: FAILED ($${line:-no result line}), see $(LANE_RETURNS_BUILD)/run.log"; fi; \
	$(LANE_RETURNS_BUILD)/sim +stray +verilator+quiet > $(LANE_RETURNS_BUILD)/stray.log 2>&1; \
	if grep -qE '%(Error|Fatal): .*lane_returns\.sv' $(LANE_RETURNS_BUILD)/stray.log; then \
	  passed=$$((passed + 1)); echo "lane returns stray word: $$(grep -m1 -E '%(Error|Fatal): .*lane_returns\.sv' $(LANE_RETURNS_BUILD)/stray.log)"; \
	else failed=$$((failed + 1)); echo "lane returns stray word: FAILED, no assertion in $(LANE_RETURNS_BUILD)/stray.log"; fi; \
	$(LANE_RETURNS_BUILD)/room50/sim +verilator+error+limit+1000 +verilator+quiet > $(LANE_RETURNS_BUILD)/room50.log 2>&1; \
	if grep -q 'FAIL.*threshold: two first steps on one room flag left 130' $(LANE_RETURNS_BUILD)/room50.log; then \
	  passed=$$((passed + 1)); echo "lane returns room of 50: $$(grep -m1 'threshold: two first steps' $(LANE_RETURNS_BUILD)/room50.log)"; \
	else failed=$$((failed + 1)); echo "lane returns room of 50: FAILED, no over-reserved queue in $(LANE_RETURNS_BUILD)/room50.log"; fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
