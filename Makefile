# Birchwood-RDC: synthesis, layout and views of the tile and the top

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
FLOW_LIB := flow/lib
FLOW_LIB_FILES := $(filter-out $(FLOW_LIB)/vt_recover.tcl,$(wildcard $(FLOW_LIB)/*.tcl))
RTL_DIR := rtl
ALL_RESULTS :=

include tools/tools.mk

# Speed grade
# The standard grade is built with GRADE empty, the fast grade with GRADE=1600. Each grade has
# its own levels, constraints, design files, build folders and committed views, all from one
# RTL, and the layout scripts take the grade's settings from GRADE.
GRADE ?=
LEVEL_SUFFIX := $(if $(GRADE),_$(GRADE))
TILE_LEVEL := rdc_tile$(LEVEL_SUFFIX)
TOP_LEVEL := rdc_top$(LEVEL_SUFFIX)
VIEWS_COMMITTED := views$(if $(GRADE),/$(GRADE))
export GRADE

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
TILE_BUILD := $(BUILD)/$(TILE_LEVEL)
TILE_KEYS := $(TILE_BUILD)/keys
TILE_SDC := constraints/$(TILE_LEVEL)_func.sdc
TILE_SHIFT_SDC := constraints/$(TILE_LEVEL)_shift.sdc
TILE_RTL := $(RTL_DIR)/rdc_pkg.sv $(RTL_DIR)/rdc_tile.sv
TILE_NETLIST := $(TILE_BUILD)/1_synth.v
TILE_FLOORPLAN := $(TILE_BUILD)/2_floorplan.odb
TILE_PLACE := $(TILE_BUILD)/3_place.odb
TILE_CTS := $(TILE_BUILD)/4_cts.odb
TILE_ROUTE := $(TILE_BUILD)/5_route.odb
TILE_VT := $(TILE_BUILD)/5_3_vt.odb
TILE_FINAL := $(TILE_BUILD)/6_final.odb
TILE_FINAL_DEF := $(TILE_BUILD)/6_final.def
TILE_FINAL_NETLIST := $(TILE_BUILD)/6_final.v
TILE_SPEF := $(TILE_BUILD)/6_final.spef
TILE_GDS := $(TILE_BUILD)/6_final.gds
TILE_PICTURE := $(TILE_BUILD)/rdc_tile.png
TILE_VIEWS_FROM ?= 6_final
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

$(TILE_KEYS)/4_cts.key: $(TILE_KEYS)/3_place.key FORCE
	$(call content_key,$< flow/rdc_tile/clock.tcl)

$(TILE_CTS): $(TILE_KEYS)/4_cts.key | $(TILE_PLACE)
	$(call run_pnr,flow/rdc_tile/clock.tcl,$(TILE_BUILD)/logs/4_cts.log,$(TILE_LAYOUT))

$(TILE_KEYS)/5_route.key: $(TILE_KEYS)/4_cts.key FORCE
	$(call content_key,$< flow/rdc_tile/route.tcl)

$(TILE_ROUTE): $(TILE_KEYS)/5_route.key | $(TILE_CTS)
	$(call run_pnr,flow/rdc_tile/route.tcl,$(TILE_BUILD)/logs/5_route.log,$(TILE_LAYOUT))

# SLVT cells with slack go back to LVT on the routed database, which needs no new routing
$(TILE_KEYS)/5_3_vt.key: $(TILE_KEYS)/5_route.key FORCE
	$(call content_key,$< flow/rdc_tile/vt_recover.tcl $(FLOW_LIB)/vt_recover.tcl)

$(TILE_VT): $(TILE_KEYS)/5_3_vt.key | $(TILE_ROUTE)
	$(call run_pnr,flow/rdc_tile/vt_recover.tcl,$(TILE_BUILD)/logs/5_3_vt.log,$(TILE_LAYOUT))

$(TILE_KEYS)/6_final.key: $(TILE_KEYS)/5_3_vt.key FORCE
	$(call content_key,$< flow/rdc_tile/final.tcl)

$(TILE_FINAL) $(TILE_FINAL_DEF) $(TILE_FINAL_NETLIST) $(TILE_SPEF) &: $(TILE_KEYS)/6_final.key | $(TILE_VT)
	$(call run_pnr,flow/rdc_tile/final.tcl,$(TILE_BUILD)/logs/6_final.log,$(TILE_LAYOUT))

# GDS
# The kit's cell layouts are merged under the routed DEF by the KLayout script of ORFS.
# The technology file is a run-time copy whose LEF paths count from the DEF's folder, as
# KLayout reads them, or the GDS loses its vias with only a warning.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE_GDS): $(TILE_FINAL_DEF)
	@mkdir -p $(TILE_BUILD)/objects $(TILE_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/objects/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(<D)
	klayout -zz -rd design_name=rdc_tile -rd in_def=$< -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd layer_map= -rd tech_file=$(TILE_BUILD)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/6_gds.log; exit 1; }

# Picture
# The placement and routing tool draws no picture, so OpenROAD draws it from the DEF.
$(TILE_PICTURE): $(TILE_FINAL_DEF) flow/rdc_tile/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TILE_BUILD) PICTURE=$@ FLOW_LIB=$(FLOW_LIB) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/rdc_tile/picture.tcl \
	  > $(TILE_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/picture.log; exit 1; }

# Released views
# Each LEF and Liberty view that is handed over is also committed under views/, and
# sign-off holds every build to that copy. The writer's own first line, which names its
# version, gives way to one that says how the view is made, so a fresh build equals the
# committed copy.
define mark_views
sed -i -e '1s|^# generated-by: .*|# Generated by make $(3) from the routed $(2), do not edit (committed copy in $(4)/)|' \
  -e '1s|^/\* generated-by: .*|/* Generated by make $(3) from the routed $(2), do not edit (committed copy in $(4)/) */|' $(1)
head -qn 1 $(1) | grep -vq '^\(#\|/\*\) Generated by make ' && { echo "views: a first line was not replaced"; exit 1; } || true
endef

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
	$(call mark_views,$(TILE_VIEWS),$(TILE_LEVEL),views-tile$(if $(GRADE), GRADE=$(GRADE)),$(VIEWS_COMMITTED))

$(TILE_VIEWS_KEY): $(TILE_VIEWS)
	$(call content_key,$^)

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile vt-tile final-tile gds-tile views-tile picture-tile early-tile
synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE_FLOORPLAN)
place-tile: $(TILE_PLACE)
cts-tile: $(TILE_CTS)
route-tile: $(TILE_ROUTE)
vt-tile: $(TILE_VT)
final-tile: $(TILE_FINAL)
gds-tile: $(TILE_GDS)
views-tile: $(TILE_VIEWS_KEY)
picture-tile: $(TILE_PICTURE)

early-tile: $(TILE_PLACE)
	signoff run signoff/$(TILE_LEVEL).toml -j $(THREADS) --early $(TILE_BUILD)/3_place.def --out $(BUILD)/signoff/$(TILE_LEVEL).early

ALL_RESULTS += $(TILE_FINAL) $(TILE_GDS) $(TILE_VIEWS_KEY) $(TILE_PICTURE)

# Simulation and the top
include tools/sim.mk
include tools/gain_late.mk
-include flow/rdc_top/rules.mk
include tools/checks.mk

.PHONY: all
all: $(ALL_RESULTS)
include tools/equivalence.mk
include tools/shared_input.mk
include flow/handoff.mk
include flow/dropin.mk
include flow/report/breakdown.mk

# Checks of every landing
.PHONY: ci
ci:
	python3 scripts/ci.py --jobs $(THREADS)

# Floorplan and scan targets, on the final DEF of each level
.PHONY: check-floorplan
check-floorplan: $(TILE_FINAL) $(TOP_FINAL) $(TILE_VIEWS_KEY)
	python3 checks/floorplan_check.py rdc_tile $(TILE_FINAL_DEF)
	python3 checks/floorplan_check.py rdc_top $(TOP_FINAL_DEF) --macro-lef $(TILE_LEF)

# Whole sign-off from a clean build
# Both grades are laid out side by side, each at THREADS, and then signed off one level at a
# time: the tile first, since the top's check of its levels reads the tile's run. The project
# checks that read a grade's layout run at each grade. Those that read only the RTL and the
# bench (GRADE_FREE_CHECKS) run once, since both grades are built from the same files.
# SIGNOFF_THREADS sets the cores of the sign-off runs alone, so that the layout keeps the
# thread count that it was built with. SIGNOFF_FLAGS ?= --record writes the figures to
# runs/signoff.csv; a release run adds --release.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS ?= --record
GRADES := 1470 1600
grade_setting = $(if $(filter 1470,$(1)),,$(1))
GRADE_CHECKS = flat-top check-vt check-scan-tile check-scan-top check-floorplan equiv-tile equiv-top \
  clock-alignment clock-alignment-signoff $(if $(GRADE),check-dropin)
GRADE_FREE_CHECKS := check-latency check-four-state mutant-proofs sim-extra sim-gain-late

.PHONY: layout layouts $(addprefix layout-,$(GRADES)) signoff signoff-grade $(addprefix signoff-,$(GRADES))
# A grade's layout runs its stages one at a time, whatever the -j of the make above it.
layout:
	$(MAKE) -j1 THREADS=$(THREADS) gds-tile views-tile picture-tile gds-top views-top picture-top

$(addprefix layout-,$(GRADES)): layout-%:
	$(MAKE) GRADE=$(call grade_setting,$*) THREADS=$(THREADS) layout

layouts:
	$(MAKE) -j2 THREADS=$(THREADS) $(addprefix layout-,$(GRADES))

signoff-grade:
	status=0; \
	signoff run signoff/$(TILE_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(GRADE_CHECKS); do \
	  if $(MAKE) THREADS=$(THREADS) $$check; then echo "PASS  make $$check ($(TOP_LEVEL))"; \
	  else echo "FAIL  make $$check ($(TOP_LEVEL))"; status=1; fi; \
	done; \
	exit $$status

$(addprefix signoff-,$(GRADES)): signoff-%:
	$(MAKE) GRADE=$(call grade_setting,$*) THREADS=$(THREADS) layout
	$(MAKE) GRADE=$(call grade_setting,$*) THREADS=$(THREADS) signoff-grade

signoff: layouts
	status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) THREADS=$(THREADS) signoff-$$grade || status=1; \
	done; \
	for check in $(GRADE_FREE_CHECKS); do \
	  if $(MAKE) THREADS=$(THREADS) $$check; then echo "PASS  make $$check"; \
	  else echo "FAIL  make $$check"; status=1; fi; \
	done; \
	exit $$status
include tools/mutant_proofs.mk
