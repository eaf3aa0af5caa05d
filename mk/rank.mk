RANK_BUILD := $(BUILD)/rank
RANK_RTL := rtl/common/seed_pkg.sv rtl/search/rank_unit.sv
VERILATOR_TB := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

.PHONY: rank-test rank-mutant rank-lint rank-ooc

# RANK UNIT TEST
$(RANK_BUILD)/tb/rank_tb: $(RANK_RTL) tb/search/rank_tb.sv
	mkdir -p $(@D)
	$(VERILATOR_TB) $(abspath $^) --top-module rank_tb -o rank_tb -Mdir $(abspath $(@D)) \
	  > $(RANK_BUILD)/tb_build.log 2>&1 || { tail -30 $(RANK_BUILD)/tb_build.log; exit 1; }

rank-test: $(RANK_BUILD)/tb/rank_tb rank-mutant
	$(RANK_BUILD)/tb/rank_tb +records=20000 +verilator+quiet > $(RANK_BUILD)/rank_tb.log 2>&1; status=$$?; \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RANK_BUILD)/rank_tb.log || echo "0 passed, 1 failed"; \
	  test $$status -eq 0 && grep -q "^20000 passed, 0 failed$$" $(RANK_BUILD)/rank_tb.log

# The testbench must reject a rank unit that counts the code at the offset itself, and one whose
# walk terms count the mark bit at the offset.
$(RANK_BUILD)/mutant/rank_unit.sv: rtl/search/rank_unit.sv mk/rank.mk
	mkdir -p $(@D)
	sed 's/< {1.b0, mask_offset}/<= {1'"'"'b0, mask_offset}/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(RANK_BUILD)/walk_mutant/rank_unit.sv: rtl/search/rank_unit.sv mk/rank.mk
	mkdir -p $(@D)
	sed 's/in_index\[2:0\] < step_mark_group/in_index[2:0] <= step_mark_group/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(RANK_BUILD)/%/rank_tb: rtl/common/seed_pkg.sv $(RANK_BUILD)/%/rank_unit.sv tb/search/rank_tb.sv
	$(VERILATOR_TB) $(abspath $^) --top-module rank_tb -o rank_tb -Mdir $(abspath $(@D)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

rank-mutant: $(RANK_BUILD)/mutant/rank_tb $(RANK_BUILD)/walk_mutant/rank_tb
	! $(RANK_BUILD)/mutant/rank_tb +records=2000 +verilator+quiet > $(RANK_BUILD)/mutant.log 2>&1
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(RANK_BUILD)/mutant.log
	@echo "rank mutant rejected: $$(grep 'passed,' $(RANK_BUILD)/mutant.log)"
	! $(RANK_BUILD)/walk_mutant/rank_tb +records=2000 +verilator+quiet > $(RANK_BUILD)/walk_mutant.log 2>&1
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(RANK_BUILD)/walk_mutant.log
	@echo "rank walk mutant rejected: $$(grep 'passed,' $(RANK_BUILD)/walk_mutant.log)"

rank-lint: $(RANK_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $^ --top-module rank_unit -GWALK=0
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $^ --top-module rank_unit -GWALK=1

# OUT-OF-CONTEXT TIMING
# The unit is given about a third of margin over the 100 MHz core clock. The low unit of a lane,
# with the walk terms, is the larger of the two and is the one measured.
RANK_OOC_MHZ := 133

$(RANK_BUILD)/ooc/rank_unit.json: $(RANK_RTL)
	mkdir -p $(@D)
	yosys -q -l $(RANK_BUILD)/ooc/synth.log -p "read_slang $^ --top rank_unit -G WALK=1; synth_ecp5 -top rank_unit -json $@"

rank-ooc: $(RANK_BUILD)/ooc/rank_unit.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static \
	  --freq $(RANK_OOC_MHZ) --json $< --log $(RANK_BUILD)/ooc/pnr.log --report $(RANK_BUILD)/ooc/report.json \
	  > /dev/null 2>&1 || { grep -a -E "ERROR|Max frequency for clock" $(RANK_BUILD)/ooc/pnr.log | tail -2; exit 1; }
	grep -E "Total (LUT4s|DFFs):" $(RANK_BUILD)/ooc/pnr.log
	grep "Max frequency for clock" $(RANK_BUILD)/ooc/pnr.log | tail -1
	grep "Max frequency for clock" $(RANK_BUILD)/ooc/pnr.log | tail -1 | grep -q "PASS"

# SEARCH LANE TEST
include tests/cases/lane/cases.mk

LANE_BUILD := $(BUILD)/rank/lane
LANE_RETURNS_RTL ?= rtl/search/lane_returns.sv
LANE_RTL := rtl/common/seed_pkg.sv rtl/search/rank_unit.sv rtl/search/lane_fifo.sv $(LANE_RETURNS_RTL) \
  rtl/search/search_lane.sv

.PHONY: lane-test lane-cases lane-mutant

$(LANE_BUILD)/obj/lane_tb: $(LANE_RTL) tb/search/lane_tb/lane_tb.cpp
	mkdir -p $(@D)
	verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module search_lane \
	  $(abspath $(LANE_RTL) tb/search/lane_tb/lane_tb.cpp) -o lane_tb -Mdir $(abspath $(@D)) \
	  > $(LANE_BUILD)/build.log 2>&1 || { tail -30 $(LANE_BUILD)/build.log; exit 1; }

$(LANE_BUILD)/%/expected.txt: $(SEEDMODEL) tests/cases/lane/cases.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(SEEDMODEL) reference --out $(@D)/reference.fa $(lane_reference_$*)
	$(SEEDMODEL) index --reference $(@D)/reference.fa --case $(@D) > $(@D)/index.log
	$(SEEDMODEL) reads --reference $(@D)/reference.fa --out $(@D)/script.txt $(lane_reads_$*)
	$(SEEDMODEL) search --case $(@D) --script $(@D)/script.txt --trace $(@D)/trace.txt > $(@D)/search.log

lane-cases: $(foreach case,$(LANE_CASES),$(LANE_BUILD)/$(case)/expected.txt)

# Every case must print its own summary line, and a missing one counts as a failure. The last run
# repeats a case with banks that pop their links so rarely that the lane runs out of credits.
lane-test: $(LANE_BUILD)/obj/lane_tb lane-cases
	@echo "lane built from: $(LANE_RTL)"
	@total_passed=0; total_failed=0; \
	run_case() { \
	  name=$$1; run=$$2; shift 2; dir=$(LANE_BUILD)/$$name; \
	  $(LANE_BUILD)/obj/lane_tb --case $$dir --script $$dir/script.txt --trace $$dir/trace.txt "$$@" > $$dir/$$run.log 2>&1; \
	  summary=$$(tail -n 1 $$dir/$$run.log); \
	  if echo "$$summary" | grep -qE '^[0-9]+ passed, [0-9]+ failed$$'; then \
	    set -- $$summary; total_passed=$$((total_passed + $$1)); total_failed=$$((total_failed + $$3)); \
	  else \
	    summary="no summary line"; total_failed=$$((total_failed + 1)); \
	  fi; \
	  echo "$$name$${run#lane_tb}: $$summary"; \
	}; \
	$(foreach case,$(LANE_CASES),run_case $(case) lane_tb $(lane_bench_$(case)) $(LANE_OPTIONS);) \
	run_case l20_b4 lane_tb_credits $(lane_bench_l20_b4) --lookup-stall 97 --credit-check 1 $(LANE_OPTIONS); \
	echo "$$total_passed passed, $$total_failed failed"; test $$total_failed -eq 0

# Each bad input must fail its case with the named check.
lane-mutant: $(LANE_BUILD)/obj/lane_tb lane-cases
	@rejected=0; missed=0; \
	bad_input() { \
	  name=$$1; message=$$2; shift 2; dir=$(LANE_BUILD)/$$name; \
	  if $(LANE_BUILD)/obj/lane_tb --case $$dir --script $$dir/script.txt --trace $$dir/trace.txt "$$@" \
	       > $(LANE_BUILD)/mutant_$$name.log 2>&1; then \
	    missed=$$((missed + 1)); echo "$$name $$*: passed, so the check missed it"; \
	  elif grep -q "$$message" $(LANE_BUILD)/mutant_$$name.log; then \
	    rejected=$$((rejected + 1)); echo "$$name $$*: rejected, $$(tail -n 1 $(LANE_BUILD)/mutant_$$name.log)"; \
	  else \
	    missed=$$((missed + 1)); echo "$$name $$*: failed without the expected message '$$message'"; \
	  fi; \
	}; \
	bad_input l20_b4 "expected" $(lane_bench_l20_b4) --flip-record 4; \
	bad_input l14_b8 "belongs to no seed's plan" $(lane_bench_l14_b8) --drop-lookup 1; \
	bad_input aborts "although a lookup of it was answered aborted" $(lane_bench_aborts) --keep-aborted-records 1; \
	echo "$$rejected passed, $$missed failed"; test $$missed -eq 0
