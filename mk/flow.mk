# Pins, lint, synthesis, place and route, packing and reports of seedacc_top.
FLOW_BUILD := $(BUILD)/flow

.PHONY: pin-plan pin-check clock-reset-test lint synth pnr pack pnr-seeds report ooc flow-check

# PINS
pin-plan:
	python3 flow/pin_plan.py

# The three checks all run, so a damaged LPF is reported by each that sees it.
pin-check:
	@failed=0; \
	python3 flow/pin_plan.py --check && echo "pin plan: 1 passed, 0 failed" \
	  || { echo "pin plan: 0 passed, 1 failed"; failed=1; }; \
	python3 flow/check_pins.py || failed=1; \
	python3 flow/check_pins_test.py || failed=1; \
	test $$failed -eq 0

# CLOCKS AND RESETS
CLOCK_RESET_SOURCES := rtl/common/reset_sync.sv rtl/common/soft_reset_sync.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv \
  rtl/top/clock_reset.sv tb/models/ecp5_prims.sv tb/clock_reset/clock_reset_tb.sv

$(FLOW_BUILD)/clock_reset/verilator/clock_reset_tb: $(CLOCK_RESET_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_reset_tb \
	  $(abspath $^) -Mdir $(abspath $(@D)) -o clock_reset_tb > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(FLOW_BUILD)/clock_reset/icarus/clock_reset_tb.vvp: $(CLOCK_RESET_SOURCES)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ $^

# Run in Verilator and in four-state Icarus, which sees the unknown PLL lock of power-up.
clock-reset-test: $(FLOW_BUILD)/clock_reset/verilator/clock_reset_tb $(FLOW_BUILD)/clock_reset/icarus/clock_reset_tb.vvp
	$(FLOW_BUILD)/clock_reset/verilator/clock_reset_tb > $(FLOW_BUILD)/clock_reset/verilator.log; \
	  status=$$?; grep -E "FAIL|passed" $(FLOW_BUILD)/clock_reset/verilator.log; test $$status -eq 0
	grep -Eq "^[0-9]+ passed, 0 failed$$" $(FLOW_BUILD)/clock_reset/verilator.log
	vvp -n $(FLOW_BUILD)/clock_reset/icarus/clock_reset_tb.vvp > $(FLOW_BUILD)/clock_reset/icarus.log; \
	  status=$$?; grep -E "FAIL|passed" $(FLOW_BUILD)/clock_reset/icarus.log; test $$status -eq 0
	grep -Eq "^[0-9]+ passed, 0 failed$$" $(FLOW_BUILD)/clock_reset/icarus.log

# SOURCES
# The design is every tracked file under rtl/, or every file outside a git checkout. Packages go
# first because Verilator needs them declared before use. FLOW_STUBS names stand-in files for
# units that are not written yet. It is empty unless given on the command line, and a run that
# used it keeps the list in its stubs.txt.
FLOW_TRACKED := $(or $(shell git ls-files 'rtl/*.sv' 2>/dev/null),$(sort $(wildcard rtl/*/*.sv)))
FLOW_PACKAGES := rtl/common/seed_pkg.sv $(filter-out rtl/common/seed_pkg.sv,$(filter %_pkg.sv,$(FLOW_TRACKED)))
FLOW_RTL := $(FLOW_PACKAGES) $(filter-out $(FLOW_PACKAGES),$(FLOW_TRACKED))
FLOW_STUBS ?=
FLOW_SOURCES := $(FLOW_RTL) $(FLOW_STUBS)
YOSYS_DATA := $(shell yosys-config --datdir)

# LINT
# Waivers live next to the code they excuse, or in flow/lint.vlt with their reason.
lint:
	mkdir -p $(FLOW_BUILD)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module seedacc_top \
	  $(abspath flow/lint.vlt $(FLOW_SOURCES)) $(abspath tb/models/ecp5_prims.sv) > $(FLOW_BUILD)/lint.log 2>&1; \
	  status=$$?; grep -E "^%(Warning|Error)" $(FLOW_BUILD)/lint.log | head -40; \
	  if [ $$status -eq 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

# STAGE KEYS
# Outputs are kept under a hash of their inputs' content and the tool versions, so a fresh
# checkout with new file dates reuses them and any change of content makes a new stage.
flow_hash = $(shell { $(2); cat $(1); } | sha256sum | cut -c1-16)

SYNTH_FILES := $(FLOW_SOURCES) flow/synth.ys flow/ecp5_cells.py
SYNTH_KEY := $(call flow_hash,$(SYNTH_FILES),yosys -V; echo $(FLOW_SOURCES))
SYNTH_DIR := $(FLOW_BUILD)/synth/$(SYNTH_KEY)
SYNTH_JSON := $(SYNTH_DIR)/seedacc_top.json

PNR_SEED ?= $(shell cat flow/pnr_seed)
PNR_OPTIONS := --85k --package CABGA756 --speed 8 --placer static --pre-pack constraints/globals.py
PNR_KEY = $(call flow_hash,constraints/seedacc.lpf constraints/floorplan.py constraints/globals.py,echo $(SYNTH_KEY) $(PNR_OPTIONS) $(1); nextpnr-ecp5 --version 2>&1)
PNR_DIR = $(FLOW_BUILD)/pnr/$(call PNR_KEY,$(1))-seed$(1)

# SYNTHESIS
synth: $(SYNTH_JSON)
	@echo "synthesis: $(SYNTH_DIR)"
	@test -z "$(FLOW_STUBS)" || echo "synthesis used stand-ins: $(FLOW_STUBS)"
	grep -A40 "=== design hierarchy ===" $(SYNTH_DIR)/synth.log | grep -E "LUT4|TRELLIS_FF|DP16KD|EHXPLLL" | head -8 || true

$(SYNTH_JSON):
	mkdir -p $(@D)
	printf "%s\n" $(abspath $(FLOW_SOURCES)) > $(@D)/sources.f
	printf "%s\n" $(FLOW_STUBS) > $(@D)/stubs.txt
	python3 flow/ecp5_cells.py $(YOSYS_DATA) $(@D)/ecp5_cells.v
	yosys -q -l $(@D)/synth.log -p "read_slang -v $(YOSYS_DATA)/ecp5/cells_bb.v -v $(abspath $(@D)/ecp5_cells.v) -f $(abspath $(@D)/sources.f) --top seedacc_top; script flow/synth.ys; write_json $(abspath $@.part)" \
	  > /dev/null || { grep -iE "error" $(@D)/synth.log | head -20; exit 1; }
	test "$$({ yosys -V; echo $(FLOW_SOURCES); cat $(SYNTH_FILES); } | sha256sum | cut -c1-16)" \
	  = $(SYNTH_KEY) || { echo "sources changed during synthesis, run again"; rm $@.part; exit 1; }
	mv $@.part $@

# PLACE AND ROUTE
# There is no --timing-allow-fail, so a failed clock or an unplaced port stops the run.
define pnr_rule
$(call PNR_DIR,$(1))/seedacc_top.config: | $(SYNTH_JSON)
	mkdir -p $$(@D)
	if [ -s $$(@D)/status ] && [ "$$$$(cat $$(@D)/status)" != 0 ]; then \
	  echo "failed before on the same inputs, see $$(@D)/pnr.log"; grep -E "ERROR|FAIL" $$(@D)/pnr.log | head -20; exit 1; fi
	python3 flow/check_pins.py --netlist $(SYNTH_JSON)
	echo "nextpnr-ecp5 $(PNR_OPTIONS) --seed $(1) --pre-place constraints/floorplan.py" > $$(@D)/command.txt
	echo "$(SYNTH_DIR)" > $$(@D)/synthesis.txt
	nextpnr-ecp5 $(PNR_OPTIONS) --seed $(1) --json $(SYNTH_JSON) --lpf constraints/seedacc.lpf \
	  --pre-place constraints/floorplan.py --report $$(@D)/report.json --write $$(@D)/routed.json \
	  --textcfg $$@.part --log $$(@D)/pnr.log > $$(@D)/stdout.txt 2>&1; echo $$$$? > $$(@D)/status
	grep -E "^(globals|floorplan):" $$(@D)/stdout.txt
	test "$$$$(cat $$(@D)/status)" -eq 0 || { grep -E "ERROR|FAIL" $$(@D)/pnr.log | head -20; exit 1; }
	mv $$@.part $$@
	python3 flow/placement_picture.py $$(@D)/routed.json $$(@D)/placement.svg
	convert $$(@D)/placement.svg $$(@D)/placement.png
endef

PNR_SEEDS := $(PNR_SEED) 2 3 4
$(foreach seed,$(PNR_SEEDS),$(eval $(call pnr_rule,$(seed))))

PNR_CONFIG := $(call PNR_DIR,$(PNR_SEED))/seedacc_top.config

pnr: $(PNR_CONFIG)
	python3 flow/report.py $(call PNR_DIR,$(PNR_SEED))

# The seeds run side by side with make -j3, each nextpnr on one core. Every run is reported,
# failed ones too, and the target passes when the committed seed and one other meet timing. The
# inner make is given this make's synthesis key, so that a source edited meanwhile cannot send
# it to other folders.
pnr-seeds: | $(SYNTH_JSON)
	-$(MAKE) -k SYNTH_KEY=$(SYNTH_KEY) $(foreach seed,$(PNR_SEEDS),$(call PNR_DIR,$(seed))/seedacc_top.config)
	python3 flow/report.py --summary $(foreach seed,$(PNR_SEEDS),$(call PNR_DIR,$(seed)))

# PACKING
$(PNR_CONFIG:.config=.bit): | $(PNR_CONFIG)
	ecppack --compress $(PNR_CONFIG) $@.part
	mv $@.part $@

pack: $(PNR_CONFIG:.config=.bit)
	ls -l $(PNR_CONFIG:.config=.bit)
	python3 flow/report.py $(call PNR_DIR,$(PNR_SEED))

# REPORT
# Reads a run that may have failed timing, which the pnr target does not keep.
report:
	python3 flow/report.py $(call PNR_DIR,$(PNR_SEED))

# OUT OF CONTEXT
# Every unit's own rules place it alone with about a third of margin on its clocks.
ooc: rank-ooc search-ooc bank-ooc host-ooc feed-ooc
