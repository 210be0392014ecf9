# Project checks beside sign-off

BUILD ?= build
THREADS ?= 4
POPPY ?= poppy
TILE_BUILD ?= $(BUILD)/rdc_tile
TOP_BUILD ?= $(BUILD)/rdc_top
SIM_BUILD ?= $(BUILD)/sim
SIM_CELL_MODELS ?= tb/cells/icg_cell_model.sv
SIM_PERIOD_NS ?= 0.68

CHECKS_BUILD = $(BUILD)/checks$(LEVEL_SUFFIX)
CHECKS_POPPY = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --seed 1 --cache $(CHECKS_BUILD)/poppy

# A run passes when it exits 0 and its count line reports no failure. The exit status is
# kept at the end of the log, since an assertion in the RTL fails the run but no item.
# $(1) command, $(2) log
define checks_run
$(1) > $(2) 2>&1; echo "exit status $$?" >> $(2)
endef

define checks_verdict
grep -E '^(PASS|FAIL)  |^[0-9]+ passed, ' $(1); \
grep -q '^exit status 0$$' $(1) && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(1) || { echo "FAIL  see $(1)"; exit 1; }
endef

# A damaged input must fail with the named item. $(1) case, $(2) command, $(3) log, $(4) item
define expect_failure
if $(2) > $(3) 2>&1; then \
  echo "FAIL  self-test $(1): passed (log $(3))"; failed=$$((failed + 1)); \
elif grep -q '^FAIL  $(4)' $(3); then \
  echo "PASS  self-test $(1): caught"; passed=$$((passed + 1)); \
else \
  echo "FAIL  self-test $(1): failed without FAIL  $(4) (log $(3))"; failed=$$((failed + 1)); \
fi
endef

define self_test_summary
echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# A copy of an RTL file with one edit, which must change it. $(1) source, $(2) copy, $(3) sed expression
define damaged_copy
@mkdir -p $(dir $(2))
sed '$(3)' $(1) > $(2)
@! cmp -s $(1) $(2) || { echo "FAIL  self-test: the damage does not apply to $(1)"; exit 1; }
endef

.PHONY: check-vt check-latency check-four-state check-scan-tile check-scan-top check-selftest \
  check-selftest-scripts check-selftest-four-state check-selftest-scan

# Vt mix
# Each level is held to the limit on its own cells, from the DEF of the stage named here.
VT_TILE_STAGE ?= 6_final
VT_TOP_STAGE ?= 6_final

check-vt: $(TILE_BUILD)/$(VT_TILE_STAGE).odb $(TOP_BUILD)/$(VT_TOP_STAGE).odb
	python3 checks/vt_mix.py $(TILE_BUILD)/$(VT_TILE_STAGE).def $(TOP_BUILD)/$(VT_TOP_STAGE).def

# Loop latency
# The phase-step run of the top's bench, on the RTL
LATENCY_LOG = $(CHECKS_BUILD)/latency/phase_step.log

check-latency: $(SIM_BUILD)/poppy/rdc_top.f
	@mkdir -p $(dir $(LATENCY_LOG))
	-$(CHECKS_POPPY) -f $< --top rdc_top_tb +test=phase_step +period_ns=$(SIM_PERIOD_NS) > $(LATENCY_LOG) 2>&1
	python3 checks/loop_latency.py $(LATENCY_LOG)

# Four-state reset
FOUR_STATE = $(CHECKS_BUILD)/four_state
FOUR_STATE_TOP_TB = tests/four_state/rdc_top_xcheck_tb.sv
FOUR_STATE_TILE_TB = tests/four_state/rdc_tile_xcheck_tb.sv

$(FOUR_STATE)/rdc_top.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_TOP_RTL) $(SIM_CELL_MODELS) $(FOUR_STATE_TOP_TB) > $@

$(FOUR_STATE)/rdc_tile.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_TILE_RTL) $(SIM_CELL_MODELS) $(FOUR_STATE_TILE_TB) > $@

check-four-state: $(FOUR_STATE)/rdc_top.f $(FOUR_STATE)/rdc_tile.f
	@$(call checks_run,$(CHECKS_POPPY) -f $(FOUR_STATE)/rdc_top.f --top rdc_top_xcheck_tb,$(FOUR_STATE)/rdc_top.log)
	@$(call checks_run,$(CHECKS_POPPY) -f $(FOUR_STATE)/rdc_tile.f --top rdc_tile_xcheck_tb,$(FOUR_STATE)/rdc_tile.log)
	@echo "rdc_top:"; $(call checks_verdict,$(FOUR_STATE)/rdc_top.log)
	@echo "rdc_tile:"; $(call checks_verdict,$(FOUR_STATE)/rdc_tile.log)

# Scan shift
# Netlists are written from the stitched stage databases. The kit's cell models are renamed
# to our flavours in the build folder. The top is simulated flat, each tile instance running
# the tile's own netlist, so chains 0 to 15 pass through three tiles each.
SCAN = $(CHECKS_BUILD)/scan
SCAN_TILE_STAGE ?= 3_place
SCAN_TOP_STAGE ?= 3_place
SCAN_POPPY = $(CHECKS_POPPY) -nospecify $(SCAN)/kit_cells.v tests/scan/scan_shift.sv
SCAN_TILE_NETLIST = $(SCAN)/rdc_tile.$(SCAN_TILE_STAGE).v
SCAN_TOP_NETLIST = $(SCAN)/rdc_top.$(SCAN_TOP_STAGE).v

$(SCAN)/kit_cells.v: tests/scan/kit_models.py
	python3 $< $@

$(SCAN_TILE_NETLIST): $(TILE_BUILD)/$(SCAN_TILE_STAGE).odb tests/scan/write_netlist.tcl
	$(call run_pnr,tests/scan/write_netlist.tcl,$(SCAN)/logs/rdc_tile.netlist.log,STAGE_DB=$< NETLIST=$@)

$(SCAN_TOP_NETLIST): $(TOP_BUILD)/$(SCAN_TOP_STAGE).odb tests/scan/write_netlist.tcl
	$(call run_pnr,tests/scan/write_netlist.tcl,$(SCAN)/logs/rdc_top.netlist.log,STAGE_DB=$< NETLIST=$@)

check-scan-tile: $(SCAN)/kit_cells.v $(SCAN_TILE_NETLIST)
	python3 tests/scan/scan_chains.py trace --top rdc_tile --plusargs $(SCAN)/rdc_tile.chains.f $(SCAN_TILE_NETLIST)
	@$(call checks_run,$(SCAN_POPPY) $(SCAN_TILE_NETLIST) tests/scan/rdc_tile_scan_tb.sv \
	  -f $(SCAN)/rdc_tile.chains.f --top rdc_tile_scan_tb,$(SCAN)/rdc_tile.log)
	@echo "shift simulation:"; $(call checks_verdict,$(SCAN)/rdc_tile.log)

check-scan-top: $(SCAN)/kit_cells.v $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	python3 tests/scan/scan_chains.py trace --top rdc_top --plusargs $(SCAN)/rdc_top.chains.f $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
	@$(call checks_run,$(SCAN_POPPY) $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) tests/scan/rdc_top_scan_tb.sv \
	  -f $(SCAN)/rdc_top.chains.f --top rdc_top_scan_tb,$(SCAN)/rdc_top.log)
	@echo "shift simulation:"; $(call checks_verdict,$(SCAN)/rdc_top.log)

# Self-tests
check-selftest: check-selftest-scripts check-selftest-four-state check-selftest-scan

check-selftest-scripts:
	python3 checks/vt_mix.py --self-test
	python3 checks/loop_latency.py --self-test
	python3 checks/floorplan_check.py rdc_tile --self-test

# The top is run without a reset and with the gain integrator's reset lost, the tile with the
# sync threshold's reset lost.
$(FOUR_STATE)/damaged/rdc_gain_loop.sv: rtl/rdc_gain_loop.sv
	$(call damaged_copy,$<,$@,s/gain_int <= GainReset;/gain_int <= gain_int;/)

$(FOUR_STATE)/damaged/rdc_tile_settings.sv: rtl/rdc_tile_settings.sv
	$(call damaged_copy,$<,$@,s/sync_threshold <= 12'"'"'d1500;/sync_threshold <= sync_threshold;/)

check-selftest-four-state: $(FOUR_STATE)/rdc_top.f $(FOUR_STATE)/rdc_tile.f \
  $(FOUR_STATE)/damaged/rdc_gain_loop.sv $(FOUR_STATE)/damaged/rdc_tile_settings.sv
	@sed 's|^rtl/rdc_gain_loop.sv$$|$(FOUR_STATE)/damaged/rdc_gain_loop.sv|' $(FOUR_STATE)/rdc_top.f > $(FOUR_STATE)/damaged/rdc_top.f
	@sed 's|^rtl/rdc_tile_settings.sv$$|$(FOUR_STATE)/damaged/rdc_tile_settings.sv|' $(FOUR_STATE)/rdc_tile.f > $(FOUR_STATE)/damaged/rdc_tile.f
	@passed=0; failed=0; \
	$(call expect_failure,top without reset,$(CHECKS_POPPY) -f $(FOUR_STATE)/rdc_top.f --top rdc_top_xcheck_tb +reset_cycles=0,$(FOUR_STATE)/damaged/no_reset.log,s_axi_awready); \
	$(call expect_failure,gain integrator reset lost,$(CHECKS_POPPY) -f $(FOUR_STATE)/damaged/rdc_top.f --top rdc_top_xcheck_tb,$(FOUR_STATE)/damaged/rdc_top.log,vga_code); \
	$(call expect_failure,tile without reset,$(CHECKS_POPPY) -f $(FOUR_STATE)/rdc_tile.f --top rdc_tile_xcheck_tb +reset_cycles=0,$(FOUR_STATE)/damaged/tile_no_reset.log,eq_sample); \
	$(call expect_failure,sync threshold reset lost,$(CHECKS_POPPY) -f $(FOUR_STATE)/damaged/rdc_tile.f --top rdc_tile_xcheck_tb,$(FOUR_STATE)/damaged/rdc_tile.log,sync_hit); \
	$(self_test_summary)

# The tile's netlist with one scan flop held out of shift, with the clock gates' test enable
# tied low, and with a chain cut. The first two keep the chain list of the good netlist, so
# the simulation must find them. The cut must stop the chain trace.
check-selftest-scan: $(SCAN)/kit_cells.v $(SCAN_TILE_NETLIST)
	python3 tests/scan/scan_chains.py trace --top rdc_tile --plusargs $(SCAN)/rdc_tile.chains.f $(SCAN_TILE_NETLIST) > /dev/null
	@mkdir -p $(SCAN)/damaged
	python3 tests/scan/scan_chains.py damage scan-enable $(SCAN_TILE_NETLIST) $(SCAN)/damaged/scan_enable.v
	python3 tests/scan/scan_chains.py damage gate-test-enable $(SCAN_TILE_NETLIST) $(SCAN)/damaged/gate_test_enable.v
	python3 tests/scan/scan_chains.py damage cut $(SCAN_TILE_NETLIST) $(SCAN)/damaged/cut.v
	@passed=0; failed=0; \
	$(call expect_failure,flop out of shift,$(SCAN_POPPY) $(SCAN)/damaged/scan_enable.v tests/scan/rdc_tile_scan_tb.sv -f $(SCAN)/rdc_tile.chains.f --top rdc_tile_scan_tb,$(SCAN)/damaged/scan_enable.log,chain); \
	$(call expect_failure,clock gates closed,$(SCAN_POPPY) $(SCAN)/damaged/gate_test_enable.v tests/scan/rdc_tile_scan_tb.sv -f $(SCAN)/rdc_tile.chains.f --top rdc_tile_scan_tb,$(SCAN)/damaged/gate_test_enable.log,chain); \
	$(call expect_failure,chain cut,python3 tests/scan/scan_chains.py trace --top rdc_tile --plusargs $(SCAN)/damaged/cut.f $(SCAN)/damaged/cut.v,$(SCAN)/damaged/cut.log,chain); \
	$(self_test_summary)
