# Top: synthesis with the tile as a hardened block, floorplan, placement and clock tree

TOP_BUILD := $(BUILD)/rdc_top
TOP_KEYS := $(TOP_BUILD)/keys
TOP_SCRIPTS := flow/rdc_top
TOP_SDC := constraints/rdc_top_func.sdc
TOP_RTL := $(RTL_DIR)/rdc_pkg.sv $(RTL_DIR)/rdc_top.sv
TOP_NETLIST := $(TOP_BUILD)/1_synth.v
TOP_FLOORPLAN := $(TOP_BUILD)/2_floorplan.odb
TOP_PLACE := $(TOP_BUILD)/3_place.odb
TOP_CTS := $(TOP_BUILD)/4_cts.odb
TOP_FLAT := $(TOP_BUILD)/reports/flat_setup.rpt
TOP_SETUP := $(FLOW_LIB_FILES) $(TOP_SCRIPTS)/setup.tcl
TOP_LAYOUT = BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)

# The tile comes in as its slow Liberty view. The readers keep their border, so every cell
# of a reader carries its instance path, by which the floorplan puts it in a region.
TOP_SYNTH_SETTINGS = SYNTH_LIBRARY_DIR=$(RTL_DIR) SYNTH_BLACKBOX="rdc_tile" \
  SYNTH_MACRO_LIBS="$(TILE_LIB_SLOW)" SYNTH_HIERARCHY="rdc_reader" \
  SYNTH_KEEP="*phase_acc_loop* *phase_acc_fanout*"

$(TOP_KEYS)/1_synth.key: $(TILE_VIEWS_KEY) FORCE
	$(call content_key,$(wildcard $(RTL_DIR)/*.sv) $(TOP_SDC) $(TILE_VIEWS_KEY) tools/synth.tcl tools/tools.mk $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/rc.tcl)

$(TOP_NETLIST): $(TOP_KEYS)/1_synth.key
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/rtl.f
	$(call run_synth,rdc_top,$(TOP_BUILD)/rtl.f,$(TOP_SDC),$(TOP_BUILD),$(TOP_SYNTH_SETTINGS))

# The floorplan is sized from the tile's LEF, so it follows the views too.
$(TOP_KEYS)/2_floorplan.key: $(TOP_NETLIST) $(TILE_VIEWS_KEY) FORCE
	$(call content_key,$(TOP_NETLIST) $(TILE_VIEWS_KEY) $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/pdn.tcl)

$(TOP_FLOORPLAN): $(TOP_KEYS)/2_floorplan.key | $(TOP_NETLIST)
	$(call run_pnr,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log,$(TOP_LAYOUT))

$(TOP_KEYS)/3_place.key: $(TOP_KEYS)/2_floorplan.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/place.tcl)

$(TOP_PLACE): $(TOP_KEYS)/3_place.key | $(TOP_FLOORPLAN)
	$(call run_pnr,$(TOP_SCRIPTS)/place.tcl,$(TOP_BUILD)/logs/3_place.log,$(TOP_LAYOUT))

$(TOP_KEYS)/4_cts.key: $(TOP_KEYS)/3_place.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/clock.tcl)

$(TOP_CTS): $(TOP_KEYS)/4_cts.key | $(TOP_PLACE)
	$(call run_pnr,$(TOP_SCRIPTS)/clock.tcl,$(TOP_BUILD)/logs/4_cts.log,$(TOP_LAYOUT))

# Flat timing: each level's placed netlist and estimated parasitics, read together
$(TOP_FLAT): $(TOP_PLACE) $(TILE_PLACE) $(TOP_SCRIPTS)/flat_export.tcl $(TOP_SCRIPTS)/flat.tcl
	$(call run_pnr,$(TOP_SCRIPTS)/flat_export.tcl,$(TOP_BUILD)/logs/flat_top.log,$(TOP_LAYOUT) FLAT_DB=$(TOP_PLACE))
	$(call run_pnr,$(TOP_SCRIPTS)/flat_export.tcl,$(TOP_BUILD)/logs/flat_tile.log,$(TOP_LAYOUT) FLAT_DB=$(TILE_PLACE))
	$(call run_pnr,$(TOP_SCRIPTS)/flat.tcl,$(TOP_BUILD)/logs/flat.log,$(TOP_LAYOUT))

.PHONY: synth-top floorplan-top place-top cts-top flat-top early-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_FLOORPLAN)
place-top: $(TOP_PLACE)
cts-top: $(TOP_CTS)
flat-top: $(TOP_FLAT)

early-top: $(TOP_PLACE)
	signoff run signoff/rdc_top.toml -j $(THREADS) --early $(TOP_BUILD)/3_place.def --out $(BUILD)/signoff/rdc_top.early

ALL_RESULTS += $(TOP_CTS)
