# Power, cells, clock latency and hold paths of both levels, from a build and its sign-off outputs

BUILD ?= build
SIGNOFF_DIR ?= build/signoff
BREAKDOWN := $(BUILD)/breakdown
BREAKDOWN_HOLD_PATHS := 100
BREAKDOWN_TILE_VIEWS := $(BUILD)/rdc_tile/views

BREAKDOWN_INPUTS := $(foreach level,rdc_tile rdc_top,$(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/6_final.spef \
  $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/1_synth.v $(SIGNOFF_DIR)/$(level)/report.json \
  $(SIGNOFF_DIR)/$(level)/power/instances.tsv $(SIGNOFF_DIR)/$(level)/power/power.tcl) \
  $(BREAKDOWN_TILE_VIEWS)/rdc_tile.lef $(BREAKDOWN_TILE_VIEWS)/rdc_tile_SS.lib $(BREAKDOWN_TILE_VIEWS)/rdc_tile_FF.lib

BREAKDOWN_SESSION_rdc_tile := DEF=$(BUILD)/rdc_tile/6_final.def SPEF=$(BUILD)/rdc_tile/6_final.spef \
  SDC=constraints/rdc_tile_func.sdc
BREAKDOWN_SESSION_rdc_top := DEF=$(BUILD)/rdc_top/6_final.def SPEF=$(BUILD)/rdc_top/6_final.spef \
  SDC=constraints/rdc_top_func.sdc MACRO=rdc_tile MACRO_CLOCK_PIN=clk TILE_LEF=$(BREAKDOWN_TILE_VIEWS)/rdc_tile.lef \
  TILE_LIB_SS=$(BREAKDOWN_TILE_VIEWS)/rdc_tile_SS.lib TILE_LIB_FF=$(BREAKDOWN_TILE_VIEWS)/rdc_tile_FF.lib
BREAKDOWN_SESSIONS := rdc_tile_SS rdc_tile_FF rdc_top_SS rdc_top_FF

# The sessions read a finished build and never remake it, so they depend on no flow target.
# One corner is loaded a session, since with several loaded the latencies mix.
.PHONY: breakdown-inputs
breakdown-inputs:
	@missing=0; for file in $(BREAKDOWN_INPUTS); do \
	  [ -s $$file ] || { echo "FAIL  breakdown: missing $$file"; missing=1; }; done; exit $$missing

define breakdown_session
.PHONY: $(BREAKDOWN)/$(1)_$(2).txt
$(BREAKDOWN)/$(1)_$(2).txt: breakdown-inputs
	@mkdir -p $(BREAKDOWN)/logs
	$(BREAKDOWN_SESSION_$(1)) CORNER=$(2) OUT=$$@ $(if $(filter rdc_top_FF,$(1)_$(2)),HOLD_PATHS=$(BREAKDOWN_HOLD_PATHS)) \
	  FLOW_LIB=$(FLOW_LIB) openroad -no_init -no_splash -exit -threads 1 flow/report/breakdown.tcl \
	  > $(BREAKDOWN)/logs/$(1)_$(2).log 2>&1 || { grep -E "ERROR|Error" $(BREAKDOWN)/logs/$(1)_$(2).log | head; exit 1; }
endef

$(foreach level,rdc_tile rdc_top,$(foreach corner,SS FF,$(eval $(call breakdown_session,$(level),$(corner)))))

.PHONY: breakdown
breakdown: $(foreach session,$(BREAKDOWN_SESSIONS),$(BREAKDOWN)/$(session).txt)
	python3 checks/breakdown.py --build $(BUILD) --signoff $(SIGNOFF_DIR) --timing $(BREAKDOWN) \
	  --hold-paths $(BREAKDOWN_HOLD_PATHS) --out $(BREAKDOWN)/breakdown.txt

# Self-tests on the timing of the last breakdown: a tile power table with one cell 1 mW
# higher, so it no longer adds to the sign-off total, and one with a row cut short
BREAKDOWN_DAMAGED := $(BREAKDOWN)/damaged

.PHONY: breakdown-selftest
breakdown-selftest:
	@for name in total row; do \
	  rm -rf $(BREAKDOWN_DAMAGED)/$$name; mkdir -p $(BREAKDOWN_DAMAGED)/$$name/rdc_tile/power; \
	  cp $(SIGNOFF_DIR)/rdc_tile/report.json $(BREAKDOWN_DAMAGED)/$$name/rdc_tile/; \
	  cp $(SIGNOFF_DIR)/rdc_tile/power/power.tcl $(BREAKDOWN_DAMAGED)/$$name/rdc_tile/power/; \
	  ln -s $(abspath $(SIGNOFF_DIR))/rdc_top $(BREAKDOWN_DAMAGED)/$$name/rdc_top; \
	done
	awk -F'\t' -v OFS='\t' -v OFMT=%.17g -v CONVFMT=%.17g 'NR > 1 && !done && $$6 > 0 { $$3 += 0.001; $$6 += 0.001; done = 1 } 1' \
	  $(SIGNOFF_DIR)/rdc_tile/power/instances.tsv > $(BREAKDOWN_DAMAGED)/total/rdc_tile/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR == 2 { NF = 4 } 1' \
	  $(SIGNOFF_DIR)/rdc_tile/power/instances.tsv > $(BREAKDOWN_DAMAGED)/row/rdc_tile/power/instances.tsv
	@passed=0; failed=0; \
	$(call expect_failure,power total off,python3 checks/breakdown.py --build $(BUILD) --signoff $(BREAKDOWN_DAMAGED)/total \
	  --timing $(BREAKDOWN) --out $(BREAKDOWN_DAMAGED)/total.txt,$(BREAKDOWN_DAMAGED)/total.log,breakdown: rdc_tile: the table adds); \
	$(call expect_failure,power row cut,python3 checks/breakdown.py --build $(BUILD) --signoff $(BREAKDOWN_DAMAGED)/row \
	  --timing $(BREAKDOWN) --out $(BREAKDOWN_DAMAGED)/row.txt,$(BREAKDOWN_DAMAGED)/row.log,breakdown: .*unparsed line); \
	$(self_test_summary)
