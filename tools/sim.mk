# Bench runs in Poppy, and in Verilator as signoff builds them

BUILD ?= build
THREADS ?= 4
POPPY ?= poppy
VERILATOR ?= verilator

SIM_BUILD ?= $(BUILD)/sim
SIM_PERIOD_NS ?= 0.68
SIM_SEED ?= 1
SIM_CELL_MODELS ?= tb/cells/icg_cell_model.sv

# Files and runs, as design.json and designs/rdc_tile.json list them
sim_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1) 2>/dev/null)

SIM_TOP_JSON := design.json
SIM_TOP_BENCH := rdc_top_tb
SIM_TOP_RTL := $(call sim_json,$(SIM_TOP_JSON),d["files"])
SIM_TOP_TB := $(call sim_json,$(SIM_TOP_JSON),d["bench"]["files"])
SIM_TOP_TESTS := $(patsubst +test=%,%,$(call sim_json,$(SIM_TOP_JSON),d["bench"]["plusargs"]))

# The top's runs beyond the bench's twelve, as the extra bench of its sign-off configuration lists them
SIM_TOP_EXTRA := $(patsubst +test=%,%,$(shell python3 -c 'import sys, tomllib; \
  print(" ".join(p for b in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) for p in b["plusargs"]))' \
  signoff/rdc_top.toml 2>/dev/null))

SIM_TILE_JSON := designs/rdc_tile.json
SIM_TILE_BENCH := rdc_tile_tb
SIM_TILE_RTL := $(call sim_json,$(SIM_TILE_JSON),d["files"])
SIM_TILE_TB := $(call sim_json,$(SIM_TILE_JSON),d["bench"]["files"])
SIM_TILE_TESTS := $(patsubst +test=%,%,$(call sim_json,$(SIM_TILE_JSON),d["bench"]["plusargs"]))

# A run passes when its last line is BENCH PASS and nothing failed before it.
# Verilator prints its own report after $finish, so lines starting "- " are skipped.
# $(1) level, $(2) runs, $(3) command before the plusargs, $(4) log folder
define sim_runs
for test in $(2); do \
  name="$(1) $$test"; log=$(4)/$(1).$$test.log; \
  $(3) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log \
     && [ "$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1)" = "BENCH PASS" ]; then \
    echo "PASS  $$name"; passed=$$((passed + 1)); \
  else \
    echo "FAIL  $$name: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log) (log $$log)"; failed=$$((failed + 1)); \
  fi; \
done
endef

# An empty list of runs fails, so a JSON file that could not be read never passes.
define sim_summary
echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: sim sim-top sim-extra sim-tile sim-verilator sim-verilator-top sim-verilator-tile

# Poppy, four-state, with the cell model of the clock gate
POPPY_SIM = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --seed $(SIM_SEED) --cache $(SIM_BUILD)/poppy/cache

$(SIM_BUILD)/poppy/rdc_top.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_TOP_RTL) $(SIM_CELL_MODELS) $(SIM_TOP_TB) > $@

$(SIM_BUILD)/poppy/rdc_tile.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_TILE_RTL) $(SIM_CELL_MODELS) $(SIM_TILE_TB) > $@

sim: $(SIM_BUILD)/poppy/rdc_top.f $(SIM_BUILD)/poppy/rdc_tile.f
	@passed=0; failed=0; \
	$(call sim_runs,rdc_top,$(SIM_TOP_TESTS) $(SIM_TOP_EXTRA),$(POPPY_SIM) -f $(SIM_BUILD)/poppy/rdc_top.f --top $(SIM_TOP_BENCH),$(SIM_BUILD)/poppy); \
	$(call sim_runs,rdc_tile,$(SIM_TILE_TESTS),$(POPPY_SIM) -f $(SIM_BUILD)/poppy/rdc_tile.f --top $(SIM_TILE_BENCH),$(SIM_BUILD)/poppy); \
	$(sim_summary)

sim-top: $(SIM_BUILD)/poppy/rdc_top.f
	@passed=0; failed=0; \
	$(call sim_runs,rdc_top,$(SIM_TOP_TESTS) $(SIM_TOP_EXTRA),$(POPPY_SIM) -f $< --top $(SIM_TOP_BENCH),$(SIM_BUILD)/poppy); \
	$(sim_summary)

# The extra runs alone, which sign-off's bench check does not run
sim-extra: $(SIM_BUILD)/poppy/rdc_top.f
	@passed=0; failed=0; \
	$(call sim_runs,rdc_top,$(SIM_TOP_EXTRA),$(POPPY_SIM) -f $< --top $(SIM_TOP_BENCH),$(SIM_BUILD)/poppy); \
	$(sim_summary)

sim-tile: $(SIM_BUILD)/poppy/rdc_tile.f
	@passed=0; failed=0; \
	$(call sim_runs,rdc_tile,$(SIM_TILE_TESTS),$(POPPY_SIM) -f $< --top $(SIM_TILE_BENCH),$(SIM_BUILD)/poppy); \
	$(sim_summary)

# Verilator with signoff's options. The clock gate takes our cell model here,
# where signoff writes its own from the kit's Liberty file.
# SIM_VERILATOR_ARGS='+verilator+rand+reset+2 +verilator+seed+7' repeats the runs from a random start.
SIM_VERILATOR_ARGS ?= +verilator+seed+1
VERILATOR_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j $(THREADS) -o bench

$(SIM_BUILD)/verilator/rdc_top/bench: $(SIM_TOP_JSON) $(SIM_TOP_RTL) $(SIM_CELL_MODELS) $(SIM_TOP_TB)
	@mkdir -p $(@D)
	@$(VERILATOR_BUILD) --Mdir $(@D) --top-module $(SIM_TOP_BENCH) $(SIM_TOP_RTL) $(SIM_CELL_MODELS) $(SIM_TOP_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 5 '^%Error' $(@D)/build.log; exit 1; }

$(SIM_BUILD)/verilator/rdc_tile/bench: $(SIM_TILE_JSON) $(SIM_TILE_RTL) $(SIM_CELL_MODELS) $(SIM_TILE_TB)
	@mkdir -p $(@D)
	@$(VERILATOR_BUILD) --Mdir $(@D) --top-module $(SIM_TILE_BENCH) $(SIM_TILE_RTL) $(SIM_CELL_MODELS) $(SIM_TILE_TB) \
	  > $(@D)/build.log 2>&1 || { grep -m 5 '^%Error' $(@D)/build.log; exit 1; }

sim-verilator: $(SIM_BUILD)/verilator/rdc_top/bench $(SIM_BUILD)/verilator/rdc_tile/bench
	@passed=0; failed=0; \
	$(call sim_runs,rdc_top,$(SIM_TOP_TESTS),$(SIM_BUILD)/verilator/rdc_top/bench $(SIM_VERILATOR_ARGS),$(SIM_BUILD)/verilator); \
	$(call sim_runs,rdc_tile,$(SIM_TILE_TESTS),$(SIM_BUILD)/verilator/rdc_tile/bench $(SIM_VERILATOR_ARGS),$(SIM_BUILD)/verilator); \
	$(sim_summary)

sim-verilator-top: $(SIM_BUILD)/verilator/rdc_top/bench
	@passed=0; failed=0; \
	$(call sim_runs,rdc_top,$(SIM_TOP_TESTS),$< $(SIM_VERILATOR_ARGS),$(SIM_BUILD)/verilator); \
	$(sim_summary)

sim-verilator-tile: $(SIM_BUILD)/verilator/rdc_tile/bench
	@passed=0; failed=0; \
	$(call sim_runs,rdc_tile,$(SIM_TILE_TESTS),$< $(SIM_VERILATOR_ARGS),$(SIM_BUILD)/verilator); \
	$(sim_summary)

FORCE:
