# Gate-level smoke test: the synthesized netlist in the top-level testbench.
GATE_BUILD := $(BUILD)/gate

.PHONY: gate-test gate-netlist

# NETLIST
# The netlist is written from the synthesis result of the flow and kept under its key, so a new
# synthesis gives a new netlist and simulator.
GATE_DIR := $(GATE_BUILD)/$(SYNTH_KEY)
GATE_NETLIST := $(GATE_DIR)/seedacc_top.v
GATE_SIM := $(GATE_DIR)/obj/seedacc_tb
GATE_RTL_TB := $(BUILD)/verify/top/obj/seedacc_tb
GATE_LIBRARIES := tb/gate/dp16kd.sv tb/gate/trellis_io.sv tb/models/ecp5_prims.sv $(YOSYS_DATA)/ecp5/cells_sim.v $(YOSYS_DATA)/simcells.v

# Synthesis leaves the names of the domain resets on bits that no cell drives, so the testbench's
# reset probes would never see a reset. reset_nets.py joins each name to the last stage flip-flop
# of its synchronizer and fails if a probed name stays undriven. No cell is changed.
GATE_PROBES := rx_rst_n tx_rst_n core_rst_n sram_rst_n
GATE_SOFT_RESETS := rx_rst_n=clocks.rx_soft_sync tx_rst_n=clocks.tx_soft_sync

$(GATE_NETLIST): $(SYNTH_JSON) tb/gate/reset_nets.py
	mkdir -p $(@D)
	python3 tb/gate/reset_nets.py $< $(@D)/probed.json $(addprefix --probe ,$(GATE_PROBES)) \
	  $(addprefix --soft-reset ,$(GATE_SOFT_RESETS)) > $(@D)/reset_nets.txt \
	  || { cat $(@D)/reset_nets.txt; exit 1; }
	yosys -q -l $(@D)/netlist.log -p "read_json $(abspath $(@D)/probed.json); write_verilog -noattr $(abspath $@.part)"
	mv $@.part $@

$(GATE_DIR)/primitives.sv: $(GATE_NETLIST) tb/gate/primitives.py $(GATE_LIBRARIES)
	python3 tb/gate/primitives.py $< $@ $(addprefix --library ,$(GATE_LIBRARIES)) > $(@D)/primitives.txt \
	  || { cat $(@D)/primitives.txt; exit 1; }

gate-netlist: $(GATE_DIR)/primitives.sv
	cat $(GATE_DIR)/primitives.txt

# SIMULATOR
# Verilator, because the host model is C++ behind DPI, which Icarus cannot call. -O1 keeps the
# C++ build of the 30 MB netlist to a few minutes.
GATE_TB_SV := tb/models/zbt_sram.sv tb/models/spi_flash.sv tb/gate/gate_defines.svh tb/top/seedacc_tb.sv
GATE_TB_CPP := tb/top/tb_dpi.cpp tb/top/host.cpp tb/top/case.cpp tb/top/ethernet.cpp
GATE_TB_HEADERS := tb/top/host.hpp tb/top/ethernet.hpp tb/top/frames.hpp

# The RTL testbench is built first, so the two Verilator builds never share the three jobs.
$(GATE_SIM): $(GATE_DIR)/primitives.sv $(GATE_NETLIST) $(GATE_TB_SV) $(GATE_TB_CPP) $(GATE_TB_HEADERS) | $(GATE_RTL_TB)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module seedacc_tb -CFLAGS "-std=c++17 -O1 -I$(abspath tb/top)" \
	  $(abspath $(GATE_DIR)/primitives.sv $(GATE_TB_SV) $(GATE_NETLIST) $(GATE_TB_CPP)) \
	  -Mdir $(abspath $(@D)) -o seedacc_tb > $(GATE_DIR)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(GATE_DIR)/build.log; echo "gate-level testbench does not build"; \
	       echo "0 passed, 1 failed"; exit 1; }

# CASE
# Two batches of four 150-base reads at L = 20, stride 10, B = 4 with mismatch search on, against
# a 4,000-base reference.
# mk/model.mk is read after this file, so the model program is named by its path here.
GATE_CASE := $(GATE_BUILD)/cases/smoke
GATE_SEEDMODEL := $(BUILD)/model/seedmodel

$(GATE_BUILD)/cases/smoke.fa: $(GATE_SEEDMODEL)
	mkdir -p $(@D)
	$(SEEDMODEL) reference --out $@ --bases 4000 --sequences 2 --seed 41

$(GATE_CASE)/expected.txt: $(GATE_BUILD)/cases/smoke.fa $(GATE_SEEDMODEL)
	mkdir -p $(@D)
	$(SEEDMODEL) reads --reference $< --out $(@D)/script.txt --reads 8 --batch-reads 4 --seed 42 --budget 5 --locate 1
	$(SEEDMODEL) index --reference $< --case $(@D) > $(@D)/index.log
	$(SEEDMODEL) search --case $(@D) --script $(@D)/script.txt > $(@D)/search.log
	grep -q "^seeds_mismatch [1-9]" $(@D)/stats.txt
	grep -q "^located_exact [1-9]" $(@D)/stats.txt
	grep -q "^located_mismatch [1-9]" $(@D)/stats.txt

# The bad case differs from the good one in one bit of the low bound of the tenth record of the
# second batch, so it must fail with a mismatch in that batch.
GATE_BAD := $(GATE_BUILD)/cases/corrupted

$(GATE_BAD)/expected.txt: $(GATE_CASE)/expected.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s $(abspath $(GATE_CASE))/index $(@D)/index
	cp $(GATE_CASE)/script.txt $(@D)/script.txt
	awk '/^batch/ { batch++; record = 0; print; next } \
	     batch == 2 && ++record == 10 { digit = substr($$0, 18, 1); \
	       $$0 = substr($$0, 1, 17) substr("1032547698badcfe", index("0123456789abcdef", tolower(digit)), 1) } \
	     { print }' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

# The resets case has six batches of four reads on the smoke index, so that each reset of the
# scenario falls behind a batch still in search.
GATE_RESETS := $(GATE_BUILD)/cases/resets

$(GATE_RESETS)/expected.txt: $(GATE_CASE)/expected.txt $(GATE_SEEDMODEL)
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s $(abspath $(GATE_CASE))/index $(@D)/index
	$(SEEDMODEL) reads --reference $(GATE_BUILD)/cases/smoke.fa --out $(@D)/script.txt --reads 24 --batch-reads 4 --seed 43
	$(SEEDMODEL) search --case $(@D) --script $(@D)/script.txt > $(@D)/search.log

# RUN
# The SRAM images are preloaded, the prefix table and C arrays go through commands. The smoke
# case runs with locate set at B = 5, so located exact and one-mismatch seeds reach the netlist.
GATE_RUN := $(GATE_BUILD)/run
gate_images = $(foreach bank,0 1 2 3,+sram$(bank)_image=$(abspath $(1))/index/bank$(bank).bin)
gate_run = (cd $(GATE_RUN) && stdbuf -oL $(abspath $(3)) +case=$(abspath $(1)) \
  +script=$(abspath $(1))/script.txt +scenario=$(abspath tests/cases/gate/$(or $(4),smoke).scn) $(call gate_images,$(1)) \
  +verilator+error+limit+100 +tx_trace=100000000) > $(2) 2>&1

# A run passes when it exits with 0 and its last line counts no failure.
gate_passed = tail -1 $(1) | grep -Eq "^[1-9][0-9]* passed, 0 failed$$"
gate_failure = grep "^failed: \|%Error" $(1) | head -6; grep -m 1 -A 2 "^MISMATCH" $(1)

# The RTL testbench of mk/verify.mk runs the same case, and every transmit cycle of the two runs
# must agree in time and value. This holds whether or not the records match the model.
gate_compare = grep "^tx " $(1) > $(1:.log=.trace); grep "^tx " $(2) > $(2:.log=.trace); \
  cycles=$$(wc -l < $(2:.log=.trace)); \
  if [ $$cycles -gt 0 ] && cmp -s $(1:.log=.trace) $(2:.log=.trace); then \
    passed=$$((passed + 1)); echo "$(3): $$cycles transmit cycles equal"; \
  else failed=$$((failed + 1)); echo "$(3): transmit traces differ ($$cycles RTL cycles), first difference:"; \
    diff $(2:.log=.trace) $(1:.log=.trace) | head -4; fi

# The resets scenario must pass on the netlist and on the RTL, and the two must agree at the pins.
gate_resets = log=$(GATE_RUN)/$(1).log; start=$$(date +%s); \
  if $(call gate_run,$(GATE_RESETS),$$log,$(2),resets) && $(call gate_passed,$$log); then \
    passed=$$((passed + 1)); batches=$$(grep -m 1 '^batches matched' $$log); \
    echo "$(3): $$(tail -1 $$log), $$batches, $$(grep -m 1 '^seeds aborted' $$log), $$(( $$(date +%s) - start )) s"; \
  else failed=$$((failed + 1)); echo "$(3): FAILED after $$(( $$(date +%s) - start )) s, see $$log"; \
    $(call gate_failure,$$log); fi

# The corrupted twin is judged only after a passing smoke run, since a netlist that already
# fails shows mismatches everywhere. Without one it counts as failed.
gate-test: $(GATE_SIM) $(GATE_RTL_TB) $(GATE_CASE)/expected.txt $(GATE_BAD)/expected.txt $(GATE_RESETS)/expected.txt
	mkdir -p $(GATE_RUN)
	@passed=0; failed=0; rm -f $(GATE_RUN)/*.log $(GATE_RUN)/*.trace; \
	start=$$(date +%s); \
	if $(call gate_run,$(GATE_CASE),$(GATE_RUN)/smoke.log,$(GATE_SIM)) && $(call gate_passed,$(GATE_RUN)/smoke.log); then \
	  smoke=1; passed=$$((passed + 1)); \
	  echo "gate smoke: $$(tail -1 $(GATE_RUN)/smoke.log), $$(( $$(date +%s) - start )) s"; \
	else smoke=0; failed=$$((failed + 1)); \
	  echo "gate smoke: FAILED after $$(( $$(date +%s) - start )) s, see $(GATE_RUN)/smoke.log"; \
	  $(call gate_failure,$(GATE_RUN)/smoke.log); fi; \
	$(call gate_run,$(GATE_CASE),$(GATE_RUN)/rtl.log,$(GATE_RTL_TB)); \
	$(call gate_compare,$(GATE_RUN)/smoke.log,$(GATE_RUN)/rtl.log,gate against RTL); \
	if [ $$smoke = 0 ]; then failed=$$((failed + 1)); \
	  echo "gate corrupted record: not judged, because the smoke run failed"; \
	elif ! $(call gate_run,$(GATE_BAD),$(GATE_RUN)/corrupted.log,$(GATE_SIM)) && \
	   grep -q "^MISMATCH batch 1 " $(GATE_RUN)/corrupted.log; then \
	  passed=$$((passed + 1)); echo "gate corrupted record: caught, $$(grep -m 1 '^MISMATCH' $(GATE_RUN)/corrupted.log)"; \
	else failed=$$((failed + 1)); echo "gate corrupted record: NOT CAUGHT, see $(GATE_RUN)/corrupted.log"; fi; \
	$(call gate_resets,resets,$(GATE_SIM),gate resets); \
	$(call gate_resets,rtl_resets,$(GATE_RTL_TB),gate resets on the RTL); \
	$(call gate_compare,$(GATE_RUN)/resets.log,$(GATE_RUN)/rtl_resets.log,gate resets against RTL); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
