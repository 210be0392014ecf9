# Top: synthesis with the tile as a hardened block, layout, GDS and hand-off views

TOP_BUILD := $(BUILD)/$(TOP_LEVEL)
TOP_KEYS := $(TOP_BUILD)/keys
TOP_SCRIPTS := flow/rdc_top
TOP_SDC := constraints/$(TOP_LEVEL)_func.sdc
TOP_SHIFT_SDC := constraints/$(TOP_LEVEL)_shift.sdc
TOP_RTL := $(RTL_DIR)/rdc_pkg.sv $(RTL_DIR)/rdc_top.sv
TOP_NETLIST := $(TOP_BUILD)/1_synth.v
TOP_FLOORPLAN := $(TOP_BUILD)/2_floorplan.odb
TOP_PLACE := $(TOP_BUILD)/3_place.odb
TOP_CTS := $(TOP_BUILD)/4_cts.odb
TOP_GROUTE := $(TOP_BUILD)/5_1_grt.odb
TOP_ROUTE := $(TOP_BUILD)/5_route.odb
TOP_FINAL := $(TOP_BUILD)/6_final.odb
TOP_FINAL_DEF := $(TOP_BUILD)/6_final.def
TOP_FINAL_NETLIST := $(TOP_BUILD)/6_final.v
TOP_SPEF := $(TOP_BUILD)/6_final.spef
TOP_GDS := $(TOP_BUILD)/6_final.gds
TOP_ECO := $(TOP_BUILD)/5_2_eco.odb
TOP_VT := $(TOP_BUILD)/5_3_vt.odb
TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_LEF := $(TOP_VIEWS_DIR)/rdc_top.lef
TOP_LIBS := $(foreach corner,SS TT FF,$(TOP_VIEWS_DIR)/rdc_top_$(corner).lib)
TOP_PICTURES := $(TOP_BUILD)/rdc_top_placed.png $(TOP_BUILD)/rdc_top.png
TOP_FLAT := $(TOP_BUILD)/reports/flat_func_setup.rpt $(TOP_BUILD)/reports/flat_shift_setup.rpt
TOP_SETUP := $(FLOW_LIB_FILES) $(TOP_SCRIPTS)/setup.tcl
TOP_TILE_CLOCK := $(TILE_BUILD)/reports/6_final.clock
TOP_LAYOUT = BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_CLOCK=$(TOP_TILE_CLOCK)
TOP_TILE_LIB_SS := $(TILE_LIB_SLOW)
TOP_TILE_LIB_TT := $(TILE_LIB_TYPICAL)
TOP_TILE_LIB_FF := $(TILE_LIB_FAST)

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
	$(call content_key,$(TOP_NETLIST) $(TILE_VIEWS_KEY) $(TOP_SDC) $(TOP_SETUP) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/notch.tcl $(TOP_SCRIPTS)/pdn.tcl)

$(TOP_FLOORPLAN): $(TOP_KEYS)/2_floorplan.key | $(TOP_NETLIST)
	$(call run_pnr,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log,$(TOP_LAYOUT))

$(TOP_KEYS)/3_place.key: $(TOP_KEYS)/2_floorplan.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/place.tcl)

$(TOP_PLACE): $(TOP_KEYS)/3_place.key | $(TOP_FLOORPLAN)
	$(call run_pnr,$(TOP_SCRIPTS)/place.tcl,$(TOP_BUILD)/logs/3_place.log,$(TOP_LAYOUT))

$(TOP_KEYS)/4_cts.key: $(TOP_KEYS)/3_place.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/clock.tcl $(TOP_TILE_CLOCK))

$(TOP_CTS): $(TOP_KEYS)/4_cts.key | $(TOP_PLACE)
	$(call run_pnr,$(TOP_SCRIPTS)/clock.tcl,$(TOP_BUILD)/logs/4_cts.log,$(TOP_LAYOUT))

# Global route is where a run is judged: detailed routing follows only without overflow.
$(TOP_KEYS)/5_1_grt.key: $(TOP_KEYS)/4_cts.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/groute.tcl)

$(TOP_GROUTE): $(TOP_KEYS)/5_1_grt.key | $(TOP_CTS)
	$(call run_pnr,$(TOP_SCRIPTS)/groute.tcl,$(TOP_BUILD)/logs/5_1_grt.log,$(TOP_LAYOUT))

$(TOP_KEYS)/5_route.key: $(TOP_KEYS)/5_1_grt.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/route.tcl)

$(TOP_ROUTE): $(TOP_KEYS)/5_route.key | $(TOP_GROUTE)
	$(call run_pnr,$(TOP_SCRIPTS)/route.tcl,$(TOP_BUILD)/logs/5_route.log,$(TOP_LAYOUT))

# ECO on the routed database: the last hold and setup misses on extracted wires, by
# buffers and sizing, with the nets they touch routed again
TOP_ECO_SETTINGS := tools/eco_settings.tcl

$(TOP_KEYS)/5_2_eco.key: $(TOP_KEYS)/5_route.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/eco.tcl $(TOP_ECO_SETTINGS))

$(TOP_ECO): $(TOP_KEYS)/5_2_eco.key | $(TOP_ROUTE)
	$(call run_pnr,$(TOP_SCRIPTS)/eco.tcl,$(TOP_BUILD)/logs/5_2_eco.log,$(TOP_LAYOUT) \
	  ECO_SETTINGS=$(TOP_ECO_SETTINGS))

# SLVT cells with slack go back to LVT. The power before and after reads the tile's typical view.
$(TOP_KEYS)/5_3_vt.key: $(TOP_KEYS)/5_2_eco.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/vt_recover.tcl $(FLOW_LIB)/vt_recover.tcl)

$(TOP_VT): $(TOP_KEYS)/5_3_vt.key | $(TOP_ECO)
	$(call run_pnr,$(TOP_SCRIPTS)/vt_recover.tcl,$(TOP_BUILD)/logs/5_3_vt.log,$(TOP_LAYOUT) TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL))

$(TOP_KEYS)/6_final.key: $(TOP_KEYS)/5_3_vt.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/final.tcl)

$(TOP_FINAL) $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TOP_SPEF) &: $(TOP_KEYS)/6_final.key | $(TOP_VT)
	$(call run_pnr,$(TOP_SCRIPTS)/final.tcl,$(TOP_BUILD)/logs/6_final.log,$(TOP_LAYOUT))

# GDS
# The tiles' own GDS goes in beside the kit's cells, so every rdc_tile instance of the DEF
# finds its layout. The technology file is a run-time copy whose LEF paths count from the
# DEF's folder, as for the tile.
$(TOP_GDS): $(TOP_FINAL_DEF) $(TILE_GDS)
	@mkdir -p $(TOP_BUILD)/objects $(TOP_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/objects/klayout.lyt --lef-files $(KIT_LEFS) $(TILE_LEF) --reference-dir $(<D)
	klayout -zz -rd design_name=rdc_top -rd in_def=$< -rd in_files="$(KIT_GDS) $(TILE_GDS)" -rd seal_file= \
	  -rd layer_map= -rd tech_file=$(TOP_BUILD)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

# Hand-off views
# One session a corner, from an SDC without driving cells, as for the tile. The LEF gets
# the L outline from the notch's blockage in the database. The timer settings file has
# gates with one net on two inputs timed input by input, as sign-off does.
TOP_VIEWS_SETTINGS := tools/views_settings.tcl

$(TOP_VIEWS_DIR)/rdc_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS_DIR)/rdc_top_%.lib: $(TOP_FINAL) $(TOP_SPEF) $(TOP_VIEWS_DIR)/rdc_top_views.sdc $(TOP_SCRIPTS)/views.tcl \
  $(TOP_SCRIPTS)/notch.tcl $(TOP_VIEWS_SETTINGS)
	$(call run_pnr,$(TOP_SCRIPTS)/views.tcl,$(TOP_BUILD)/logs/views_$*.log,$(TOP_LAYOUT) \
	  SDC=$(TOP_VIEWS_DIR)/rdc_top_views.sdc CORNER=$* TILE_LIB=$(TOP_TILE_LIB_$*) \
	  VIEWS_SETTINGS=$(TOP_VIEWS_SETTINGS))
	$(call mark_views,$@ $(if $(filter SS,$*),$(TOP_LEF)),$(TOP_LEVEL),views-top$(if $(GRADE), GRADE=$(GRADE)),$(VIEWS_COMMITTED))

$(TOP_LEF): $(TOP_VIEWS_DIR)/rdc_top_SS.lib

# Window for the skew between the clk and axi_clk pins, one corner a session, on the flow's
# extraction, and on sign-off's when it has run (clock-alignment-signoff)
$(TOP_BUILD)/reports/alignment_%.txt: $(TOP_FINAL) $(TOP_SPEF) $(TILE_VIEWS_KEY) $(TOP_SCRIPTS)/alignment.tcl $(TOP_SDC)
	$(call run_pnr,$(TOP_SCRIPTS)/alignment.tcl,$(TOP_BUILD)/logs/alignment_$*.log,$(TOP_LAYOUT) \
	  CORNER=$* TILE_LIB=$(TOP_TILE_LIB_$*))

.PHONY: clock-alignment clock-alignment-signoff
clock-alignment: $(foreach corner,SS TT FF,$(TOP_BUILD)/reports/alignment_$(corner).txt)
	@cat $^

SIGNOFF_SPEF_DIR := $(BUILD)/signoff/$(TOP_LEVEL)/parasitics
$(TOP_BUILD)/reports/signoff/alignment_%.txt: $(SIGNOFF_SPEF_DIR)/%.spef $(TOP_FINAL) $(TILE_VIEWS_KEY) \
  $(TOP_SCRIPTS)/alignment.tcl $(TOP_SDC)
	$(call run_pnr,$(TOP_SCRIPTS)/alignment.tcl,$(TOP_BUILD)/logs/alignment_signoff_$*.log,$(TOP_LAYOUT) \
	  CORNER=$* TILE_LIB=$(TOP_TILE_LIB_$*) SPEF_DIR=$(SIGNOFF_SPEF_DIR) REPORT=$@)

clock-alignment-signoff: $(foreach corner,SS TT FF,$(TOP_BUILD)/reports/signoff/alignment_$(corner).txt)
	@cat $^

# Pictures, drawn by OpenROAD from the DEF, since the placement and routing tool draws none
# The placement stage writes its DEF beside the database
$(TOP_BUILD)/3_place.def: $(TOP_PLACE)
	@test -f $@

$(TOP_BUILD)/rdc_top_placed.png: $(TOP_BUILD)/3_place.def $(TOP_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) FLOW_LIB=$(FLOW_LIB) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(TOP_SCRIPTS)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_placed.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_placed.log; exit 1; }

$(TOP_BUILD)/rdc_top.png: $(TOP_FINAL_DEF) $(TOP_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) FLOW_LIB=$(FLOW_LIB) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(TOP_SCRIPTS)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Flat timing: each level's routed netlist and extracted parasitics, read together, in both
# modes. The self-test runs it against a clock cut by a tenth and passes only if that fails.
TOP_FLAT_INPUTS = $(TOP_FINAL_NETLIST) $(TOP_SPEF) $(TILE_FINAL_NETLIST) $(TILE_SPEF) $(TOP_SCRIPTS)/flat.tcl
TOP_FLAT_SETTINGS = TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(TILE_SPEF)

$(TOP_BUILD)/reports/flat_func_setup.rpt: $(TOP_FLAT_INPUTS) $(TOP_SDC)
	$(call run_pnr,$(TOP_SCRIPTS)/flat.tcl,$(TOP_BUILD)/logs/flat_func.log,$(TOP_LAYOUT) \
	  $(TOP_FLAT_SETTINGS) FLAT_MODE=func)

$(TOP_BUILD)/reports/flat_shift_setup.rpt: $(TOP_FLAT_INPUTS) $(TOP_SHIFT_SDC)
	$(call run_pnr,$(TOP_SCRIPTS)/flat.tcl,$(TOP_BUILD)/logs/flat_shift.log,$(TOP_LAYOUT) \
	  $(TOP_FLAT_SETTINGS) SDC=$(TOP_SHIFT_SDC) FLAT_MODE=shift)

.PHONY: flat-top-selftest
flat-top-selftest: $(TOP_FLAT_INPUTS)
	sed -e 's/^set clk_period \([0-9]*\)$$/set clk_period [expr {\1 * 0.9}]/' $(TOP_SDC) > $(TOP_BUILD)/flat_selftest.sdc
	grep -q -- '^set clk_period \[expr' $(TOP_BUILD)/flat_selftest.sdc
	$(call run_pnr_failing,$(TOP_SCRIPTS)/flat.tcl,$(TOP_BUILD)/logs/flat_selftest.log,$(TOP_LAYOUT) \
	  $(TOP_FLAT_SETTINGS) SDC=$(TOP_BUILD)/flat_selftest.sdc FLAT_MODE=selftest) || \
	  { echo "FAIL  flat timing self-test: a clock cut by a tenth passed"; exit 1; }
	grep -q "FAIL  flat timing" $(TOP_BUILD)/logs/flat_selftest.log
	@echo "PASS  flat timing self-test: a clock cut by a tenth fails"

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top final-top eco-top vt-top gds-top \
  views-top picture-top flat-top early-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_FLOORPLAN)
place-top: $(TOP_PLACE)
cts-top: $(TOP_CTS)
groute-top: $(TOP_GROUTE)
route-top: $(TOP_ROUTE)
final-top: $(TOP_FINAL)
eco-top: $(TOP_ECO)
vt-top: $(TOP_VT)
gds-top: $(TOP_GDS)
views-top: $(TOP_LEF) $(TOP_LIBS) $(TOP_FINAL_NETLIST) $(TOP_SPEF)
picture-top: $(TOP_PICTURES)
flat-top: $(TOP_FLAT)

early-top: $(TOP_PLACE)
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --early $(TOP_BUILD)/3_place.def --out $(BUILD)/signoff/$(TOP_LEVEL).early

ALL_RESULTS += $(TOP_FINAL) $(TOP_GDS) $(TOP_LEF) $(TOP_LIBS) $(TOP_PICTURES)
