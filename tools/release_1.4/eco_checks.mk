# Project checks of release 1.4 on the ECO'd top

ECO_SRC ?= $(BUILD)/eco/src
ECO_BUILD ?= $(BUILD)/rdc_top_eco
ECO_DESIGN ?= eco/design.json
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/rdc_top_eco
ECO_SIGNOFF_CONFIG ?= signoff/rdc_top_eco.toml

ECO_CHECKS = $(BUILD)/checks_eco
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_POPPY = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --seed 1 --cache $(ECO_CHECKS)/poppy

ECO_SIGNOFF_CHECKS := flat-top-eco check-vt-eco check-latency-eco check-four-state-eco check-scan-tile-eco \
  check-scan-top-eco check-floorplan-eco equiv-tile-eco equiv-top-eco mutant-proofs-eco clock-alignment-eco \
  clock-alignment-signoff-eco sim-extra-eco

.PHONY: eco-checks sim-eco-on-1.3 $(ECO_SIGNOFF_CHECKS)

# Inputs
# The ECO flow makes the layout, the patched copy and the sign-off parasitics, and the tile's
# own flow makes the tile. No rule here builds any of them, and a check whose input is missing
# stops with its name.
define eco_inputs
@for input in $(1); do \
  [ -e $$input ] || { echo "FAIL  $@: $$input is missing"; exit 1; }; \
done
endef

# RTL, bench and vectors of the patched copy, as the ECO's design file lists them
ECO_TOP_RTL = $(call sim_json,$(ECO_DESIGN),d["files"])
ECO_TOP_TB = $(call sim_json,$(ECO_DESIGN),d["bench"]["files"])
ECO_CASES = $(call sim_json,$(ECO_DESIGN),d["bench"]["data"][:1])
ECO_TILE_RTL = $(addprefix $(ECO_SRC)/,$(SIM_TILE_RTL))
ECO_CELL_MODELS = $(addprefix $(ECO_SRC)/,$(SIM_CELL_MODELS))

# The runs beyond the bench's twelve, from the extra bench of the ECO's sign-off configuration.
# Its plusargs also name the patched vectors, which the runs below are given anyway.
ECO_EXTRA = $(patsubst +test=%,%,$(filter +test=%,$(shell python3 -c 'import sys, tomllib; \
  print(" ".join(p for b in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) for p in b["plusargs"]))' \
  $(ECO_SIGNOFF_CONFIG) 2>/dev/null)))

$(ECO_CHECKS)/rdc_top.f: FORCE
	$(call eco_inputs,$(ECO_DESIGN) $(ECO_SRC))
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_TOP_RTL) $(ECO_CELL_MODELS) $(ECO_TOP_TB) > $@

# Layout sessions of the ECO'd top, with the tile's views as for release 1.3
ECO_LAYOUT = BUILD_DIR=$(ECO_BUILD) SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_CLOCK=$(TOP_TILE_CLOCK)

# Flat timing
ECO_FLAT_SETTINGS = TOP_NETLIST=$(ECO_BUILD)/6_final.v TOP_SPEF=$(ECO_BUILD)/6_final.spef \
  TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(TILE_SPEF)

flat-top-eco:
	$(call eco_inputs,$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef $(TILE_FINAL_NETLIST) $(TILE_SPEF))
	$(call run_pnr,$(TOP_SCRIPTS)/flat.tcl,$(ECO_REPORTS)/logs/flat_func.log,$(ECO_LAYOUT) \
	  $(ECO_FLAT_SETTINGS) FLAT_MODE=func)
	$(call run_pnr,$(TOP_SCRIPTS)/flat.tcl,$(ECO_REPORTS)/logs/flat_shift.log,$(ECO_LAYOUT) \
	  $(ECO_FLAT_SETTINGS) SDC=constraints/rdc_top_shift.sdc FLAT_MODE=shift)
	@grep -h -E '^(flat|PASS|FAIL) ' $(ECO_REPORTS)/logs/flat_func.log $(ECO_REPORTS)/logs/flat_shift.log

# Vt mix and floorplan
# The tile is unchanged and is checked again beside the ECO'd top.
check-vt-eco:
	$(call eco_inputs,$(ECO_BUILD)/6_final.def $(TILE_BUILD)/$(VT_TILE_STAGE).def)
	python3 checks/vt_mix.py $(TILE_BUILD)/$(VT_TILE_STAGE).def $(ECO_BUILD)/6_final.def

check-floorplan-eco:
	$(call eco_inputs,$(ECO_BUILD)/6_final.def $(TILE_FINAL_DEF) $(TILE_LEF))
	python3 checks/floorplan_check.py rdc_tile $(TILE_FINAL_DEF)
	python3 checks/floorplan_check.py rdc_top $(ECO_BUILD)/6_final.def --macro-lef $(TILE_LEF)

# Loop latency
ECO_LATENCY_LOG = $(ECO_CHECKS)/latency/phase_step.log

check-latency-eco: $(ECO_CHECKS)/rdc_top.f
	@mkdir -p $(dir $(ECO_LATENCY_LOG))
	-$(ECO_POPPY) -f $< --top rdc_top_tb +test=phase_step +period_ns=$(SIM_PERIOD_NS) +cases=$(ECO_CASES) \
	  > $(ECO_LATENCY_LOG) 2>&1
	python3 checks/loop_latency.py $(ECO_LATENCY_LOG)

# Four-state reset
ECO_FOUR_STATE = $(ECO_CHECKS)/four_state

check-four-state-eco: $(ECO_CHECKS)/rdc_top.f
	@mkdir -p $(ECO_FOUR_STATE)
	@printf '%s\n' $(ECO_TOP_RTL) $(ECO_CELL_MODELS) $(ECO_SRC)/$(FOUR_STATE_TOP_TB) > $(ECO_FOUR_STATE)/rdc_top.f
	@printf '%s\n' $(ECO_TILE_RTL) $(ECO_CELL_MODELS) $(ECO_SRC)/$(FOUR_STATE_TILE_TB) > $(ECO_FOUR_STATE)/rdc_tile.f
	@$(call checks_run,$(ECO_POPPY) -f $(ECO_FOUR_STATE)/rdc_top.f --top rdc_top_xcheck_tb,$(ECO_FOUR_STATE)/rdc_top.log)
	@$(call checks_run,$(ECO_POPPY) -f $(ECO_FOUR_STATE)/rdc_tile.f --top rdc_tile_xcheck_tb,$(ECO_FOUR_STATE)/rdc_tile.log)
	@echo "rdc_top:"; $(call checks_verdict,$(ECO_FOUR_STATE)/rdc_top.log)
	@echo "rdc_tile:"; $(call checks_verdict,$(ECO_FOUR_STATE)/rdc_tile.log)

# Scan shift
# The ECO build keeps only the routed database, so the top's chains are traced and shifted
# there, through the hold buffers and the spare gates that the 1.3 check at placement never
# saw. The tile is taken at the stage of its own check.
ECO_SCAN = $(ECO_CHECKS)/scan
ECO_SCAN_NETLIST = $(ECO_SCAN)/rdc_top.6_final.v
ECO_SCAN_TILE_NETLIST = $(ECO_SCAN)/rdc_tile.$(SCAN_TILE_STAGE).v

$(ECO_SCAN)/kit_cells.v: FORCE
	$(call eco_inputs,$(ECO_SRC)/tests/scan/kit_models.py)
	@mkdir -p $(@D)
	python3 $(ECO_SRC)/tests/scan/kit_models.py $@

$(ECO_SCAN_TILE_NETLIST): FORCE
	$(call eco_inputs,$(TILE_BUILD)/$(SCAN_TILE_STAGE).odb $(ECO_SRC)/tests/scan/write_netlist.tcl)
	$(call run_pnr,$(ECO_SRC)/tests/scan/write_netlist.tcl,$(ECO_SCAN)/logs/rdc_tile.netlist.log,STAGE_DB=$(TILE_BUILD)/$(SCAN_TILE_STAGE).odb NETLIST=$@)

$(ECO_SCAN_NETLIST): FORCE
	$(call eco_inputs,$(ECO_BUILD)/6_final.odb $(ECO_SRC)/tests/scan/write_netlist.tcl)
	$(call run_pnr,$(ECO_SRC)/tests/scan/write_netlist.tcl,$(ECO_SCAN)/logs/rdc_top.netlist.log,STAGE_DB=$(ECO_BUILD)/6_final.odb NETLIST=$@)

check-scan-tile-eco: $(ECO_SCAN)/kit_cells.v $(ECO_SCAN_TILE_NETLIST)
	python3 $(ECO_SRC)/tests/scan/scan_chains.py trace --top rdc_tile --plusargs $(ECO_SCAN)/rdc_tile.chains.f \
	  $(ECO_SCAN_TILE_NETLIST)
	@$(call checks_run,$(ECO_POPPY) -nospecify $(ECO_SCAN)/kit_cells.v $(ECO_SRC)/tests/scan/scan_shift.sv \
	  $(ECO_SCAN_TILE_NETLIST) $(ECO_SRC)/tests/scan/rdc_tile_scan_tb.sv \
	  -f $(ECO_SCAN)/rdc_tile.chains.f --top rdc_tile_scan_tb,$(ECO_SCAN)/rdc_tile.log)
	@echo "shift simulation:"; $(call checks_verdict,$(ECO_SCAN)/rdc_tile.log)

check-scan-top-eco: $(ECO_SCAN)/kit_cells.v $(ECO_SCAN_TILE_NETLIST) $(ECO_SCAN_NETLIST)
	python3 $(ECO_SRC)/tests/scan/scan_chains.py trace --top rdc_top --plusargs $(ECO_SCAN)/rdc_top.chains.f \
	  $(ECO_SCAN_NETLIST) $(ECO_SCAN_TILE_NETLIST)
	@$(call checks_run,$(ECO_POPPY) -nospecify $(ECO_SCAN)/kit_cells.v $(ECO_SRC)/tests/scan/scan_shift.sv \
	  $(ECO_SCAN_NETLIST) $(ECO_SCAN_TILE_NETLIST) $(ECO_SRC)/tests/scan/rdc_top_scan_tb.sv \
	  -f $(ECO_SCAN)/rdc_top.chains.f --top rdc_top_scan_tb,$(ECO_SCAN)/rdc_top.log)
	@echo "shift simulation:"; $(call checks_verdict,$(ECO_SCAN)/rdc_top.log)

# Equivalence
# The settings are those of equiv-tile and equiv-top. The tile proof reads the patched copy,
# where its files are the same as in rtl/, and the top proof takes the hints of the patched
# RTL's synthesis from the ECO build.
# $(call eco_equiv,DESIGN,LEVEL_BUILD,RTL_FILES,SETTINGS)
define eco_equiv
DESIGN=$(1) LEVEL_BUILD=$(2) RTL_FILES="$(3)" $(4) WORK=$(EQUIV_BUILD)/$(1)_eco \
  RTL_DIR=$(ECO_SRC)/rtl FLOW_LIB=$(FLOW_LIB) THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET_S) \
  GATESYN="$(GATESYN)" LAYPNR="$(LAYPNR)" EQCHECK="$(EQCHECK)" bash tools/equiv.sh
endef

equiv-tile-eco:
	$(call eco_inputs,$(addprefix $(ECO_SRC)/,$(TILE_RTL)) $(TILE_FINAL_NETLIST) $(TILE_BUILD)/stages)
	$(call eco_equiv,rdc_tile,$(TILE_BUILD),$(addprefix $(ECO_SRC)/,$(TILE_RTL)),CLOCKS=clk JOB_LINES="control_rule: off")

equiv-top-eco:
	$(call eco_inputs,$(addprefix $(ECO_SRC)/,$(TOP_RTL)) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/stages \
	  $(ECO_BUILD)/6_final.v)
	$(call eco_equiv,rdc_top,$(ECO_BUILD),$(addprefix $(ECO_SRC)/,$(TOP_RTL)),CLOCKS="clk axi_clk" \
	  BLACKBOX=rdc_tile JOB_LINES="control_rule: off")

# Mutant proofs
# None of the proofs edits the AXI slave, so the edits at their pinned lines hold on the copy.
mutant-proofs-eco:
	python3 tools/mutant_proofs.py --build $(BUILD)/mutant_proofs_eco --root $(ECO_SRC) --design $(ECO_DESIGN) \
	  --time-limit $(MUTANT_PROOFS_TIME_S) --jobs $(THREADS)

# Clock alignment, on the flow's extraction and on sign-off's
ECO_CORNERS := SS TT FF

$(ECO_REPORTS)/alignment_%.txt: FORCE
	$(call eco_inputs,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(TILE_LEF) $(TOP_TILE_LIB_$*))
	$(call run_pnr,$(TOP_SCRIPTS)/alignment.tcl,$(ECO_REPORTS)/logs/alignment_$*.log,$(ECO_LAYOUT) \
	  CORNER=$* TILE_LIB=$(TOP_TILE_LIB_$*) REPORT=$@)

$(ECO_REPORTS)/signoff/alignment_%.txt: FORCE
	$(call eco_inputs,$(ECO_BUILD)/6_final.odb $(ECO_SIGNOFF_OUT)/parasitics/$*.spef $(TILE_LEF) $(TOP_TILE_LIB_$*))
	$(call run_pnr,$(TOP_SCRIPTS)/alignment.tcl,$(ECO_REPORTS)/logs/alignment_signoff_$*.log,$(ECO_LAYOUT) \
	  CORNER=$* TILE_LIB=$(TOP_TILE_LIB_$*) SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics REPORT=$@)

clock-alignment-eco: $(foreach corner,$(ECO_CORNERS),$(ECO_REPORTS)/alignment_$(corner).txt)
	@cat $^

clock-alignment-signoff-eco: $(foreach corner,$(ECO_CORNERS),$(ECO_REPORTS)/signoff/alignment_$(corner).txt)
	@cat $^

# Extra bench runs
sim-extra-eco: $(ECO_CHECKS)/rdc_top.f
	$(call eco_inputs,$(ECO_SIGNOFF_CONFIG))
	@mkdir -p $(ECO_CHECKS)/sim
	@passed=0; failed=0; \
	$(call sim_runs,rdc_top,$(ECO_EXTRA),$(ECO_POPPY) -f $< --top $(SIM_TOP_BENCH) +cases=$(ECO_CASES),$(ECO_CHECKS)/sim); \
	$(sim_summary)

# The ECO's new runs and the locked run whose vectors it changed, on release 1.3's RTL
# with the same bench and the patched vectors. Each is the evidence for the change and must
# fail there; the target fails if any of them passes or if none ran. ECO_BASE_RTL names the
# RTL under test, so that the target can be seen to fail on the patched RTL.
ECO_BASE_RUNS := e1_half_write e2_coef_read_write e3_reset_half_write reset_first_access port_collisions
ECO_BASE_RTL ?= $(SIM_TOP_RTL)

sim-eco-on-1.3:
	$(call eco_inputs,$(ECO_CASES) $(ECO_BASE_RTL))
	@mkdir -p $(ECO_CHECKS)/base
	@printf '%s\n' $(ECO_BASE_RTL) $(SIM_CELL_MODELS) $(SIM_TOP_TB) > $(ECO_CHECKS)/base/rdc_top.f
	@passed=0; failed=0; \
	$(call sim_runs,rdc_top,$(ECO_BASE_RUNS),$(ECO_POPPY) -f $(ECO_CHECKS)/base/rdc_top.f --top $(SIM_TOP_BENCH) \
	  +cases=$(ECO_CASES),$(ECO_CHECKS)/base); \
	echo "on the RTL under test: $$passed passed, $$failed failed, of $(words $(ECO_BASE_RUNS))"; \
	[ $$passed -eq 0 ] && [ $$failed -eq $(words $(ECO_BASE_RUNS)) ]

# Every check, each to the end, as make signoff runs them
eco-checks:
	@status=0; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	  if $(MAKE) THREADS=$(THREADS) $$check; then echo "PASS  make $$check"; \
	  else echo "FAIL  make $$check"; status=1; fi; \
	done; \
	exit $$status
