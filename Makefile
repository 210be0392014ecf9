# Birchwood-RDC: synthesis, layout and views of the tile and the top

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
FLOW_LIB := flow/lib
FLOW_LIB_FILES := $(wildcard $(FLOW_LIB)/*.tcl)
RTL_DIR := rtl
ALL_RESULTS :=

include tools/tools.mk

# Content keys
# A key file holds the sha256 of its inputs and keeps its date while their contents stay
# the same, so a stage runs again when an input changes, not when it is only touched or
# checked out anew. A stage depends on its key alone, and its key lists the key or the
# result of the stage before.
define content_key
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

# Tile
TILE_BUILD := $(BUILD)/rdc_tile
TILE_KEYS := $(TILE_BUILD)/keys
TILE_SDC := constraints/rdc_tile_func.sdc
TILE_RTL := $(RTL_DIR)/rdc_pkg.sv $(RTL_DIR)/rdc_tile.sv
TILE_NETLIST := $(TILE_BUILD)/1_synth.v
TILE_FLOORPLAN := $(TILE_BUILD)/2_floorplan.odb
TILE_PLACE := $(TILE_BUILD)/3_place.odb
TILE_VIEWS_FROM := 3_place
TILE_LEF := $(TILE_BUILD)/views/rdc_tile.lef
TILE_LIB_SLOW := $(TILE_BUILD)/views/rdc_tile_SS.lib
TILE_LIB_TYPICAL := $(TILE_BUILD)/views/rdc_tile_TT.lib
TILE_LIB_FAST := $(TILE_BUILD)/views/rdc_tile_FF.lib
TILE_VIEWS := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST)
TILE_VIEWS_KEY := $(TILE_KEYS)/views.key
TILE_LAYOUT = BUILD_DIR=$(TILE_BUILD) SDC=$(TILE_SDC)
TILE_VIEWS_LAYOUT = BUILD_DIR=$(TILE_BUILD) SDC=$(TILE_BUILD)/views/rdc_tile_views.sdc VIEWS_FROM=$(TILE_VIEWS_FROM)

# Synthesis reads the package and the tile's own file, and finds every module below by its
# name in rtl/. Any RTL file is an input, but the floorplan goes by the netlist's content, so
# an edit outside the tile costs one synthesis run and nothing after it.
$(TILE_KEYS)/1_synth.key: FORCE
	$(call content_key,$(wildcard $(RTL_DIR)/*.sv) $(TILE_SDC) tools/synth.tcl tools/tools.mk $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/rc.tcl)

$(TILE_NETLIST): $(TILE_KEYS)/1_synth.key
	@mkdir -p $(@D)
	printf '%s\n' $(TILE_RTL) > $(TILE_BUILD)/rtl.f
	$(call run_synth,rdc_tile,$(TILE_BUILD)/rtl.f,$(TILE_SDC),$(TILE_BUILD),SYNTH_LIBRARY_DIR=$(RTL_DIR))

$(TILE_KEYS)/2_floorplan.key: $(TILE_NETLIST) FORCE
	$(call content_key,$< $(TILE_SDC) $(FLOW_LIB_FILES) flow/rdc_tile/setup.tcl flow/rdc_tile/floorplan.tcl)

$(TILE_FLOORPLAN): $(TILE_KEYS)/2_floorplan.key | $(TILE_NETLIST)
	$(call run_pnr,flow/rdc_tile/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan.log,$(TILE_LAYOUT))

$(TILE_KEYS)/3_place.key: $(TILE_KEYS)/2_floorplan.key FORCE
	$(call content_key,$< flow/rdc_tile/place.tcl)

$(TILE_PLACE): $(TILE_KEYS)/3_place.key | $(TILE_FLOORPLAN)
	$(call run_pnr,flow/rdc_tile/place.tcl,$(TILE_BUILD)/logs/3_place.log,$(TILE_LAYOUT))

# The views come from an SDC without driving cells, since the timing model would count the
# clock port's driver into every arc. Each corner has a session of its own, because with
# several loaded every view gets the slow clock-to-output and hides hold misses at the top.
$(TILE_KEYS)/views.inputs.key: $(TILE_KEYS)/$(TILE_VIEWS_FROM).key FORCE
	$(call content_key,$< flow/rdc_tile/views.tcl)

$(TILE_VIEWS) &: $(TILE_KEYS)/views.inputs.key | $(TILE_BUILD)/$(TILE_VIEWS_FROM).odb
	@mkdir -p $(TILE_BUILD)/views
	grep -v set_driving_cell $(TILE_SDC) > $(TILE_BUILD)/views/rdc_tile_views.sdc
	$(call run_pnr,flow/rdc_tile/views.tcl,$(TILE_BUILD)/logs/views_SS.log,$(TILE_VIEWS_LAYOUT) CORNER=SS)
	$(call run_pnr,flow/rdc_tile/views.tcl,$(TILE_BUILD)/logs/views_TT.log,$(TILE_VIEWS_LAYOUT) CORNER=TT)
	$(call run_pnr,flow/rdc_tile/views.tcl,$(TILE_BUILD)/logs/views_FF.log,$(TILE_VIEWS_LAYOUT) CORNER=FF)

$(TILE_VIEWS_KEY): $(TILE_VIEWS)
	$(call content_key,$^)

.PHONY: synth-tile floorplan-tile place-tile views-tile early-tile
synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE_FLOORPLAN)
place-tile: $(TILE_PLACE)
views-tile: $(TILE_VIEWS_KEY)

early-tile: $(TILE_PLACE)
	signoff run signoff/rdc_tile.toml -j $(THREADS) --early $(TILE_BUILD)/3_place.def --out $(BUILD)/signoff/rdc_tile.early

ALL_RESULTS += $(TILE_PLACE) $(TILE_VIEWS_KEY)

# Simulation and the top
include tools/sim.mk
-include flow/rdc_top/rules.mk

.PHONY: all
all: $(ALL_RESULTS)
