HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/common/seed_pkg.sv rtl/host/host_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/pulse_sync.sv $(filter-out rtl/host/host_pkg.sv,$(sort $(wildcard rtl/host/*.sv)))
HOST_TB := tb/host/host_prims.sv tb/host/host_port_tb.sv

.PHONY: host-test host-test-bad host-handshake-bad host-ooc

# TESTBENCH
$(HOST_BUILD)/tb/host_port_tb: $(HOST_RTL) $(HOST_TB)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-STMTDLY -O2 \
	  $(abspath $(HOST_RTL) $(HOST_TB)) --top-module host_port_tb -o host_port_tb \
	  -Mdir $(abspath $(@D)) > $(HOST_BUILD)/build.log 2>&1 || { tail -30 $(HOST_BUILD)/build.log; exit 1; }

host-test: $(HOST_BUILD)/tb/host_port_tb
	$< > $(HOST_BUILD)/host_port_tb.log 2>&1; status=$$?; \
	  grep -E "FAIL|passed" $(HOST_BUILD)/host_port_tb.log; test $$status -eq 0
	tail -n 1 $(HOST_BUILD)/host_port_tb.log | grep -Eq "^[0-9]+ passed, 0 failed$$"

# One bit of a register read command is flipped on the wire with a good FCS, so the device reads
# another register and the ID check must fail.
host-test-bad: $(HOST_BUILD)/tb/host_port_tb
	$< +corrupt=66 > $(HOST_BUILD)/host_port_tb_bad.log 2>&1; status=$$?; \
	  grep -E "FAIL|passed" $(HOST_BUILD)/host_port_tb_bad.log; test $$status -ne 0
	grep -q "FAIL.*ID reads" $(HOST_BUILD)/host_port_tb_bad.log

# The register block's write_ready, mode_waiting and load_done are registers that must equal their
# expressions on the present terms in every cycle. A copy that loads write_ready from the present
# drained flag instead of its next value must stop the testbench on that check.
HOST_HANDSHAKE_BAD := $(HOST_BUILD)/handshake_bad

$(HOST_HANDSHAKE_BAD)/host_registers.sv: rtl/host/host_registers.sv mk/host.mk
	mkdir -p $(@D)
	sed 's/ready_of(decoded_next, refused_next, mode_change_next, drained_next,/ready_of(decoded_next, refused_next, mode_change_next, drained,/' \
	  $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(HOST_HANDSHAKE_BAD)/host_port_tb: $(filter-out rtl/host/host_registers.sv,$(HOST_RTL)) \
    $(HOST_HANDSHAKE_BAD)/host_registers.sv $(HOST_TB)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-STMTDLY -O2 \
	  $(abspath $^) --top-module host_port_tb -o host_port_tb \
	  -Mdir $(abspath $(@D)) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

host-handshake-bad: $(HOST_HANDSHAKE_BAD)/host_port_tb
	! $< > $(HOST_HANDSHAKE_BAD)/run.log 2>&1
	grep -m1 "host_registers: ready" $(HOST_HANDSHAKE_BAD)/run.log

# OUT OF CONTEXT
# nextpnr cannot place DDR pin cells or an inout without their balls, so the host port is placed
# with fabric stand-ins for IDDRX1F and ODDRX1F and without the MDIO pin. Each clock is asked for
# about a third above its own frequency, through a pre-pack script because an LPF would make
# nextpnr ask for a ball for every port.
HOST_OOC_CLOCKS := rx_clk:167 tx_clk:167 core_clk:133

$(HOST_BUILD)/ooc/host_port.json: tb/host/ooc_pin_cells.v $(HOST_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(abspath $^) --top host_port; synth_ecp5 -top host_port -nowidelut; delete t:\$$_TBUF_; delete -port host_port/phy_mdio; stat; write_json $(abspath $@)" \
	  > /dev/null || { grep -iE "error" $(@D)/synth.log | head -20; exit 1; }

# Every seed must meet every clock, and a seed that misses fails the rule. The seeds run side by
# side, one core each.
HOST_OOC_SEEDS := 1 2 3

host-ooc: $(HOST_BUILD)/ooc/host_port.json
	for clock in $(HOST_OOC_CLOCKS); do echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})"; done \
	  > $(HOST_BUILD)/ooc/clocks.py
	rm -f $(HOST_BUILD)/ooc/status_* $(HOST_BUILD)/ooc/pnr_*.log $(HOST_BUILD)/ooc/report_*.json
	for seed in $(HOST_OOC_SEEDS); do \
	  { nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static --seed $$seed \
	      --json $< --pre-pack $(HOST_BUILD)/ooc/clocks.py --report $(HOST_BUILD)/ooc/report_$$seed.json \
	      --log $(HOST_BUILD)/ooc/pnr_$$seed.log > /dev/null 2>&1; echo $$? > $(HOST_BUILD)/ooc/status_$$seed; } & \
	done; wait
	-grep -E "Total LUT4s|Total DFFs|DP16KD:" $(HOST_BUILD)/ooc/pnr_$(firstword $(HOST_OOC_SEEDS)).log | tail -3
	@passed=0; failed=0; \
	for seed in $(HOST_OOC_SEEDS); do \
	  status=$$(cat $(HOST_BUILD)/ooc/status_$$seed 2>/dev/null || echo none); \
	  lines=$$(grep -a "Max frequency for clock" $(HOST_BUILD)/ooc/pnr_$$seed.log 2>/dev/null | tail -$(words $(HOST_OOC_CLOCKS))); \
	  figures=$$(echo "$$lines" | sed -n "s/.*clock *'\([a-z_]*\)': *\([0-9.]*\) MHz.*/\1 \2/p" | tr '\n' ' '); \
	  if [ "$$status" = 0 ] && [ "$$(echo "$$lines" | grep -c PASS)" -eq $(words $(HOST_OOC_CLOCKS)) ]; then \
	    verdict=met; passed=$$((passed + 1)); \
	  else verdict="missed, nextpnr exit $$status"; failed=$$((failed + 1)); fi; \
	  echo "host_port-seed$$seed $${figures}MHz against $(HOST_OOC_CLOCKS): $$verdict"; \
	done; \
	echo "host port out of context: $$passed passed, $$failed failed"; test $$failed -eq 0
