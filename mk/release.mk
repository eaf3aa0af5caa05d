# Release: every full-size result rebuilt from the checkout, and their figures in one summary.
RELEASE_BUILD := $(BUILD)/release
# The steps run in four lanes side by side, each lane one step after another, once the shared
# inputs (synthesis, the model, the top-level testbench and the full-size cases) are built, so no
# two steps build the same file at once.
RELEASE_LANE_PNR := pnr-seeds pack golden-bit rgmii-delay-check reset-route-check flash-check
RELEASE_LANE_MODEL := model-full model ooc
RELEASE_LANE_LOCATE := top-full-locate gate-test
RELEASE_LANE_TOP := top-full top-coverage top-xcheck mutation-check
RELEASE_STEPS := release-inputs $(RELEASE_LANE_PNR) $(RELEASE_LANE_MODEL) $(RELEASE_LANE_LOCATE) $(RELEASE_LANE_TOP)
# Jobs within a step: the four place-and-route seeds and the out-of-context units run side by side.
RELEASE_JOBS ?= 4
RELEASE_READ_RATE := 50000

.PHONY: full release-summary release-inputs release-lane-pnr release-lane-model release-lane-locate release-lane-top

# Lines of a step log that carry a figure: pass counts, rates, coverage, clocks and failures.
RELEASE_COUNTS := passed, [0-9]+ failed$$|^failed: |^MISMATCH|^report: |^ERROR|^gate
RELEASE_RATES := read rate|^acknowledgement|line coverage of|^direct scan agrees|^share_seeded|^[a-z]+_wall_seconds [0-9]
RELEASE_CLOCKS := ^run |-seed[0-9]+ |^[A-Za-z_]+ +[0-9.]+ +[0-9.]+ +[A-Za-z]+|^hold violations|\.bit$$|^release path

# Each step runs after the one before it in its lane, whatever its outcome, and with -k, so one
# failure hides no other figure. The step lines are marked with +, so make -n full dry-runs every
# step into its log as well.
define release_step
	+@mkdir -p $(RELEASE_BUILD); echo "$(1): running"; start=$$(date +%s); \
	  { $(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) $(1); echo $$? > $(RELEASE_BUILD)/$(1).status; } \
	  > $(RELEASE_BUILD)/$(1).log 2>&1; \
	  echo $$(( $$(date +%s) - start )) > $(RELEASE_BUILD)/$(1).seconds; \
	  echo "$(1): exit $$(cat $(RELEASE_BUILD)/$(1).status) after $$(cat $(RELEASE_BUILD)/$(1).seconds) s"

endef

full:
	rm -rf $(RELEASE_BUILD)
	mkdir -p $(RELEASE_BUILD)
	{ echo "commit $$(git rev-parse HEAD)"; echo "jobs per step $(RELEASE_JOBS)"; git status --porcelain --untracked-files=no | sed 's/^/modified:/'; \
	  yosys -V; nextpnr-ecp5 --version 2>&1 | head -1; verilator --version; } > $(RELEASE_BUILD)/checkout.txt
	$(call release_step,release-inputs)
	+@$(MAKE) --no-print-directory -j4 release-lane-pnr release-lane-model release-lane-locate release-lane-top
	+@$(MAKE) --no-print-directory release-summary

# The testbench rules are read after this file, so the inputs are named in the recipe.
release-inputs:
	+$(MAKE) --no-print-directory synth model-build $(VERIFY_BUILD)/top/obj/seedacc_tb \
	  $(TOP_CASES)/full/expected.txt $(TOP_CASES)/full_locate/expected.txt
	@echo "release inputs: 1 passed, 0 failed"

release-lane-pnr:
	$(foreach step,$(RELEASE_LANE_PNR),$(call release_step,$(step)))

release-lane-model:
	$(foreach step,$(RELEASE_LANE_MODEL),$(call release_step,$(step)))

release-lane-locate:
	$(foreach step,$(RELEASE_LANE_LOCATE),$(call release_step,$(step)))

release-lane-top:
	$(foreach step,$(RELEASE_LANE_TOP),$(call release_step,$(step)))

# SUMMARY
# A step passes when make succeeded and no count line reports a failure. A step without a log or
# status has not run and fails. The full-length runs, with locate clear and set, must also print
# a read rate of at least RELEASE_READ_RATE and the verdict of their acknowledgement counts.
release-summary:
	@passed=0; failed=0; summary=$(RELEASE_BUILD)/summary.txt; \
	cat $(RELEASE_BUILD)/checkout.txt > $$summary 2>/dev/null || echo "no checkout record" > $$summary; \
	for step in $(RELEASE_STEPS); do \
	  log=$(RELEASE_BUILD)/$$step.log; status=$$(cat $(RELEASE_BUILD)/$$step.status 2>/dev/null || echo "none, the step did not finish"); \
	  reason=; \
	  if [ "$$status" != 0 ]; then reason="exit $$status"; \
	  elif grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $$log; then reason="a count line reports failures"; \
	  elif [ $$step = top-full -o $$step = top-full-locate ]; then \
	    rate=$$(sed -n 's/^read rate \([0-9][0-9]*\) reads\/s.*/\1/p' $$log | tail -1); \
	    if [ -z "$$rate" ]; then reason="no read rate"; \
	    elif [ $$rate -lt $(RELEASE_READ_RATE) ]; then reason="read rate $$rate below $(RELEASE_READ_RATE)"; \
	    elif ! grep -qx "acknowledgement counts: passed" $$log; then reason="acknowledgement counts not passed"; fi; \
	  fi; \
	  if [ -z "$$reason" ]; then verdict=passed; passed=$$((passed + 1)); \
	  else verdict="FAILED, $$reason"; failed=$$((failed + 1)); fi; \
	  { echo; echo "$$step: $$verdict ($$(cat $(RELEASE_BUILD)/$$step.seconds 2>/dev/null || echo 0) s)"; \
	    grep -E '$(RELEASE_COUNTS)|$(RELEASE_RATES)|$(RELEASE_CLOCKS)' $$log 2>/dev/null | sed 's/^/  /'; } >> $$summary; \
	done; \
	{ echo; echo "$$passed passed, $$failed failed"; } >> $$summary; \
	cat $$summary; test $$failed -eq 0

# GOLDEN IMAGE
# The golden image is release 1.0's bitstream, rebuilt from its own commit in a worktree of its
# own with that commit's flow, and accepted only when its routed checksum and its bitstream digest
# equal those of the release build.
GOLDEN_BUILD := $(BUILD)/golden
GOLDEN_COMMIT := $(shell sed -n 's/^commit //p' flow/golden_release)
GOLDEN_CHECKSUM := $(shell sed -n 's/^routed_checksum //p' flow/golden_release)
GOLDEN_DIGEST := $(shell sed -n 's/^bitstream_sha256 //p' flow/golden_release)
GOLDEN_BIT := $(GOLDEN_BUILD)/seedacc_golden.bit

.PHONY: golden-bit

golden-bit: $(GOLDEN_BIT)
	@echo "golden image: commit $(GOLDEN_COMMIT), checksum $(GOLDEN_CHECKSUM), sha256 $(GOLDEN_DIGEST)"

$(GOLDEN_BIT): flow/golden_release
	test -n "$(GOLDEN_COMMIT)" -a -n "$(GOLDEN_CHECKSUM)" -a -n "$(GOLDEN_DIGEST)"
	mkdir -p $(GOLDEN_BUILD)
	rm -rf $(GOLDEN_BUILD)/src
	git worktree prune
	git worktree add --force --detach $(GOLDEN_BUILD)/src $(GOLDEN_COMMIT) > $(GOLDEN_BUILD)/worktree.log 2>&1
	$(MAKE) -C $(GOLDEN_BUILD)/src BUILD=$(abspath $(GOLDEN_BUILD))/build pack > $(GOLDEN_BUILD)/pack.log 2>&1 \
	  || { tail -20 $(GOLDEN_BUILD)/pack.log; exit 1; }
	bit=$$(ls $(GOLDEN_BUILD)/build/flow/pnr/*-seed*/seedacc_top.bit); test $$(echo $$bit | wc -w) -eq 1; \
	  checksum=$$(grep "Checksum:" $$(dirname $$bit)/pnr.log | tail -1 | awk '{print $$3}'); \
	  digest=$$(sha256sum $$bit | cut -c1-64); \
	  echo "golden rebuild: checksum $$checksum, sha256 $$digest"; \
	  test "$$checksum" = $(GOLDEN_CHECKSUM) || { echo "golden rebuild: routed checksum differs from $(GOLDEN_CHECKSUM)"; exit 1; }; \
	  test "$$digest" = $(GOLDEN_DIGEST) || { echo "golden rebuild: bitstream differs from the release build"; exit 1; }; \
	  cp $$bit $@

# FLASH IMAGE
# ecpmulti places the golden image at 0 and the update at the flash guard's boundary, and sets
# each image's boot address to the other. The golden image is release 1.0's rebuilt bitstream and
# the update the packed bitstream of this checkout's committed seed. The 16 MB flash is an assumed
# part.
FLASH_BUILD := $(BUILD)/flash
FLASH_MBIT := 128
FLASH_UPDATE_OFFSET := 0x400000
FLASH_GOLDEN_BIT ?= $(GOLDEN_BIT)
FLASH_UPDATE_BIT ?= $(PNR_CONFIG:.config=.bit)
FLASH_CHECK = python3 flow/check_flash_image.py --update-offset $(FLASH_UPDATE_OFFSET) --flash-mbit $(FLASH_MBIT)

.PHONY: flash-image flash-check flash-check-bad

flash-image: $(FLASH_GOLDEN_BIT) $(FLASH_UPDATE_BIT)
	mkdir -p $(FLASH_BUILD)
	ecpmulti --input $(FLASH_GOLDEN_BIT) --input $(FLASH_UPDATE_BIT) --address $(FLASH_UPDATE_OFFSET) \
	  --flashsize $(FLASH_MBIT) $(FLASH_BUILD)/seedacc_flash.img.part > $(FLASH_BUILD)/ecpmulti.log 2>&1 \
	  || { tail -5 $(FLASH_BUILD)/ecpmulti.log; exit 1; }
	mv $(FLASH_BUILD)/seedacc_flash.img.part $(FLASH_BUILD)/seedacc_flash.img
	printf "%s\n" $(abspath $(FLASH_GOLDEN_BIT)) $(abspath $(FLASH_UPDATE_BIT)) > $(FLASH_BUILD)/inputs.txt
	ls -l $(FLASH_BUILD)/seedacc_flash.img

flash-check: flash-image
	$(FLASH_CHECK) --image $(FLASH_BUILD)/seedacc_flash.img --golden $(FLASH_GOLDEN_BIT) --update $(FLASH_UPDATE_BIT)

# The check on damaged images, without place and route. Two small configurations from tests/cases
# stand in for the golden and update builds. The good image must pass, and every damaged copy
# must fail on the item named with it.
FLASH_TEST := $(FLASH_BUILD)/test
FLASH_TEST_CHECK = $(FLASH_CHECK) --golden $(FLASH_TEST)/golden.bit --update $(FLASH_TEST)/update.bit --image

define flash_fault
	$(FLASH_TEST_CHECK) $(FLASH_TEST)/$(1).img > $(FLASH_TEST)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL: $(2):" $(FLASH_TEST)/$(1).log; then echo "$(1): caught ($(2))"; \
	  else echo "$(1): NOT caught, exit $$status"; echo "$(1)" >> $(FLASH_TEST)/missed; fi

endef

flash-check-bad: tests/cases/flash/golden.config tests/cases/flash/update.config
	rm -rf $(FLASH_TEST)
	mkdir -p $(FLASH_TEST)
	ecppack --compress --usercode 1 tests/cases/flash/golden.config $(FLASH_TEST)/golden.bit
	ecppack --compress --usercode 2 tests/cases/flash/update.config $(FLASH_TEST)/update.bit
	ecpmulti --input $(FLASH_TEST)/golden.bit --input $(FLASH_TEST)/update.bit --address $(FLASH_UPDATE_OFFSET) \
	  --flashsize $(FLASH_MBIT) $(FLASH_TEST)/good.img > $(FLASH_TEST)/ecpmulti.log 2>&1
	ecpmulti --input $(FLASH_TEST)/update.bit --input $(FLASH_TEST)/golden.bit --address $(FLASH_UPDATE_OFFSET) \
	  --flashsize $(FLASH_MBIT) $(FLASH_TEST)/swapped.img >> $(FLASH_TEST)/ecpmulti.log 2>&1
	ecpmulti --input $(FLASH_TEST)/golden.bit --input $(FLASH_TEST)/update.bit --address 0x300000 \
	  --flashsize $(FLASH_MBIT) $(FLASH_TEST)/low.img >> $(FLASH_TEST)/ecpmulti.log 2>&1
	python3 -c "import sys; image = bytearray(open(sys.argv[1], 'rb').read()); image[0x410000] ^= 0x10; \
	  open(sys.argv[2], 'wb').write(image)" $(FLASH_TEST)/good.img $(FLASH_TEST)/flipped.img
	head -c -4096 $(FLASH_TEST)/good.img > $(FLASH_TEST)/truncated.img
	ecpunpack $(FLASH_TEST)/golden.bit $(FLASH_TEST)/golden.unpacked > /dev/null 2>&1
	ecppack --bootaddr 0x500000 --usercode 1 $(FLASH_TEST)/golden.unpacked $(FLASH_TEST)/pointer.bit
	python3 -c "import sys; image = bytearray(open(sys.argv[1], 'rb').read()); golden = open(sys.argv[2], 'rb').read(); \
	  image[0x100:0x100 + len(golden)] = golden; open(sys.argv[3], 'wb').write(image)" \
	  $(FLASH_TEST)/good.img $(FLASH_TEST)/pointer.bit $(FLASH_TEST)/pointer.img
	$(FLASH_TEST_CHECK) $(FLASH_TEST)/good.img > $(FLASH_TEST)/good.log 2>&1 \
	  || { cat $(FLASH_TEST)/good.log; echo "flash image check: 0 passed, 1 failed"; exit 1; }
	@echo "good: passes"
	@rm -f $(FLASH_TEST)/missed
	$(call flash_fault,swapped,golden bytes)
	$(call flash_fault,low,update bytes)
	$(call flash_fault,flipped,update bytes)
	$(call flash_fault,truncated,update bytes)
	$(call flash_fault,pointer,golden boot address)
	@if [ -s $(FLASH_TEST)/missed ]; then echo "flash image check: 1 passed, $$(wc -l < $(FLASH_TEST)/missed) failed"; exit 1; \
	  else echo "flash image check: 6 passed, 0 failed"; fi

# RGMII RECEIVE DELAY
# The routed design of the committed seed must carry the DELAYG setting of rgmii_io on every
# receive pin. nextpnr writes the routed design even when a clock fails, so this runs after a
# failed pnr as well, and a missing design fails.
RXC_ROUTED ?= $(call PNR_DIR,$(PNR_SEED))/routed.json
RXC_TAPS := $(shell sed -n 's/.*RX_DELAY_TAPS = \([0-9][0-9]*\).*/\1/p' rtl/host/rgmii_io.sv)

.PHONY: rgmii-delay-check

rgmii-delay-check:
	mkdir -p $(FLOW_BUILD)/rxc
	test -s $(RXC_ROUTED) || { echo "no routed design at $(RXC_ROUTED)"; echo "rgmii delay: 0 passed, 1 failed"; exit 1; }
	test -n "$(RXC_TAPS)" || { echo "RX_DELAY_TAPS not found in rgmii_io.sv"; echo "rgmii delay: 0 passed, 1 failed"; exit 1; }
	RXC_TAPS=$(RXC_TAPS) RXC_REPORT=$(FLOW_BUILD)/rxc/report.txt nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	  --json $(RXC_ROUTED) --lpf constraints/seedacc.lpf --run flow/rxc_insertion.py > $(FLOW_BUILD)/rxc/nextpnr.log 2>&1 \
	  || { grep -E "RuntimeError|ERROR" $(FLOW_BUILD)/rxc/nextpnr.log | head -3; echo "rgmii delay: 0 passed, 1 failed"; exit 1; }
	cat $(FLOW_BUILD)/rxc/report.txt
	@echo "rgmii delay: 1 passed, 0 failed"

# CORE RESET RELEASE
# The release of core_rst_n reaches its DCCA over fabric routing and then spreads on a global
# network. The routed part of the committed seed, with the assumed tree delay and skew of the
# clock plan, must fit the core period. The script is first run with a period of 3 ns, which the
# path cannot meet, and must fail on it.
RESET_ROUTED ?= $(call PNR_DIR,$(PNR_SEED))/routed.json
RESET_RUN = nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(RESET_ROUTED) --lpf constraints/seedacc.lpf \
  --run flow/reset_route.py

.PHONY: reset-route-check

reset-route-check:
	mkdir -p $(FLOW_BUILD)/reset
	test -s $(RESET_ROUTED) || { echo "no routed design at $(RESET_ROUTED)"; echo "reset release: 0 passed, 1 failed"; exit 1; }
	if RESET_PERIOD_NS=3 RESET_REPORT=$(FLOW_BUILD)/reset/short.txt $(RESET_RUN) > $(FLOW_BUILD)/reset/short.log 2>&1; then \
	  echo "reset release check passed a period of 3 ns"; echo "reset release: 0 passed, 1 failed"; exit 1; fi
	grep -m1 "^RuntimeError: core reset release takes" $(FLOW_BUILD)/reset/short.log || \
	  { echo "reset release check stopped on something else, see $(FLOW_BUILD)/reset/short.log"; echo "reset release: 0 passed, 1 failed"; exit 1; }
	RESET_REPORT=$(FLOW_BUILD)/reset/report.txt $(RESET_RUN) > $(FLOW_BUILD)/reset/nextpnr.log 2>&1 \
	  || { grep -E "RuntimeError|ERROR" $(FLOW_BUILD)/reset/nextpnr.log | head -3; echo "reset release: 0 passed, 1 failed"; exit 1; }
	cat $(FLOW_BUILD)/reset/report.txt
	@echo "reset release: 1 passed, 0 failed"
