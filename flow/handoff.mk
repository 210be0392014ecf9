# Hand-off views of both levels, collected from the final databases, and their checks

HANDOFF := $(BUILD)/handoff$(LEVEL_SUFFIX)
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_CHECKS := $(BUILD)/checks$(LEVEL_SUFFIX)/handoff
HANDOFF_LEVELS := rdc_tile rdc_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# KLayout's Python module comes with the machine's $PYTHON_EXE
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

# OpenROAD session on a final DEF: $(call handoff_openroad,SCRIPT,LOG,SETTINGS). Timing is
# single-threaded, so several sessions may run side by side under make -j.
define handoff_openroad
@mkdir -p $(dir $(2)) $(@D)
$(3) FLOW_LIB=$(FLOW_LIB) openroad -no_init -no_splash -exit -threads 1 $(1) > $(2) 2>&1 \
  || { grep -E "ERROR|Error" $(2) | head -20; tail -20 $(2); exit 1; }
endef

HANDOFF_TOP_DEF := $(TOP_FINAL_DEF)
HANDOFF_TOP_SPEF := $(TOP_SPEF)
HANDOFF_TOP_GDS := $(TOP_GDS)
HANDOFF_TOP_NETLIST := $(TOP_FINAL_NETLIST)
HANDOFF_TOP_VIEWS_DIR := $(TOP_VIEWS_DIR)
HANDOFF_TOP_BUILD := $(TOP_BUILD)
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS_DIR)/rdc_top_$(corner).lib)

HANDOFF_SESSION_rdc_tile = DEF=$(TILE_FINAL_DEF) SPEF=$(TILE_SPEF)
HANDOFF_SESSION_rdc_top = DEF=$(HANDOFF_TOP_DEF) SPEF=$(HANDOFF_TOP_SPEF) TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SS=$(TILE_LIB_SLOW) TILE_LIB_TT=$(TILE_LIB_TYPICAL) TILE_LIB_FF=$(TILE_LIB_FAST)
HANDOFF_INPUTS_rdc_tile = $(TILE_FINAL_DEF) $(TILE_SPEF) $(HANDOFF_SCRIPTS)/session.tcl
HANDOFF_INPUTS_rdc_top = $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_SPEF) $(TILE_VIEWS) $(HANDOFF_SCRIPTS)/session.tcl
HANDOFF_VIEWS_rdc_tile = $(TILE_VIEWS)
HANDOFF_VIEWS_rdc_top = $(TOP_LEF) $(HANDOFF_TOP_LIBS)
HANDOFF_VIEWS_SDC_rdc_tile = $(TILE_BUILD)/views/rdc_tile_views.sdc
HANDOFF_VIEWS_SDC_rdc_top = $(HANDOFF_TOP_VIEWS_DIR)/rdc_top_views.sdc

# Collected files
# Each level's folder holds its GDS, LEF, Liberty at each corner, final netlist with scan,
# SPEF, and one stand-alone SDC a mode and corner.
define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

HANDOFF_FROM_rdc_tile := rdc_tile.gds:$(TILE_GDS) rdc_tile.lef:$(TILE_LEF) rdc_tile_SS.lib:$(TILE_LIB_SLOW) \
  rdc_tile_TT.lib:$(TILE_LIB_TYPICAL) rdc_tile_FF.lib:$(TILE_LIB_FAST) rdc_tile.v:$(TILE_FINAL_NETLIST) \
  rdc_tile.spef:$(TILE_SPEF)
HANDOFF_FROM_rdc_top := rdc_top.gds:$(HANDOFF_TOP_GDS) rdc_top.lef:$(TOP_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),rdc_top_$(corner).lib:$(HANDOFF_TOP_VIEWS_DIR)/rdc_top_$(corner).lib) \
  rdc_top.v:$(HANDOFF_TOP_NETLIST) rdc_top.spef:$(HANDOFF_TOP_SPEF)

handoff_name = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

$(foreach level,$(HANDOFF_LEVELS),$(foreach pair,$(HANDOFF_FROM_$(level)),$(eval \
  $(call handoff_copy,$(level),$(call handoff_name,$(pair)),$(call handoff_source,$(pair))))))

# Stand-alone SDC
# The project's SDC takes its port budgets from the sign-off helper, which picks the register
# nearest the mean clock arrival at the corner loaded. Each stand-alone SDC serves one mode at
# one corner and names the helper's register at that corner, which the project's own timing
# session at the corner reports, so its budgets are the project's. One file for all corners
# would name one register with a fixed correction, and behind the tile's clock gates no
# register follows the helper's at SS, TT and FF within 0.5 ps (0.79 ps on release 1.2's
# first layout), nor does a buffer of the tree; a pin for the -max budgets and another for
# the -min ones doesn't serve either, since OpenSTA keeps one reference pin a port.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(HANDOFF_CHECKS)/$(1)/$(2)_$(3).project.txt \
  $$(HANDOFF_INPUTS_$(1)) $(HANDOFF_SCRIPTS)/sdc.tcl
	$$(call handoff_openroad,$(HANDOFF_SCRIPTS)/sdc.tcl,$(HANDOFF_CHECKS)/logs/$(1)_$(2)_$(3).sdc.log,$$(HANDOFF_SESSION_$(1)) \
	  SDC=$$< OUT=$$@ CORNER=$(3) REFERENCES="$(HANDOFF_CHECKS)/$(1)/$(2)_$(3).project.txt")
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Scan chains of the final netlists, for the test integration
$(HANDOFF)/rdc_tile/rdc_tile_chains.txt: $(HANDOFF)/rdc_tile/rdc_tile.v tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py trace --top rdc_tile --plusargs $(HANDOFF_CHECKS)/rdc_tile.chains.f $< > $@ \
	  || { cat $@; exit 1; }

$(HANDOFF)/rdc_top/rdc_top_chains.txt: $(HANDOFF)/rdc_top/rdc_top.v $(HANDOFF)/rdc_tile/rdc_tile.v tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py trace --top rdc_top --plusargs $(HANDOFF_CHECKS)/rdc_top.chains.f \
	  $(HANDOFF)/rdc_top/rdc_top.v $(HANDOFF)/rdc_tile/rdc_tile.v > $@ || { cat $@; exit 1; }

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
  $(foreach pair,$(HANDOFF_FROM_$(level)),$(HANDOFF)/$(level)/$(call handoff_name,$(pair))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/$(level)/$(level)_chains.txt)

.PHONY: handoff
handoff: $(HANDOFF_FILES)

# Slack with the project's SDC and with the stand-alone one
# Both sessions read the same DEF and SPEF with one corner loaded, as sign-off does, and
# differ in the SDC alone.
define handoff_timing
$(HANDOFF_CHECKS)/$(1)/$(2)_$(3).project.txt: constraints/$(1)_$(2).sdc $$(HANDOFF_INPUTS_$(1)) $(HANDOFF_SCRIPTS)/timing.tcl
	$$(call handoff_openroad,$(HANDOFF_SCRIPTS)/timing.tcl,$$(@:.txt=.log),$$(HANDOFF_SESSION_$(1)) \
	  CORNER=$(3) SDC=$$< OUT=$$@)

$(HANDOFF_CHECKS)/$(1)/$(2)_$(3).handoff.txt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $$(HANDOFF_INPUTS_$(1)) $(HANDOFF_SCRIPTS)/timing.tcl
	$$(call handoff_openroad,$(HANDOFF_SCRIPTS)/timing.tcl,$$(@:.txt=.log),$$(HANDOFF_SESSION_$(1)) \
	  CORNER=$(3) SDC=$$< OUT=$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_timing,$(level),$(mode),$(corner))))))

HANDOFF_TIMING := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_CHECKS)/$(level)/$(mode)_$(corner).project.txt $(HANDOFF_CHECKS)/$(level)/$(mode)_$(corner).handoff.txt)))

.PHONY: handoff-check-sdc
handoff-check-sdc: $(HANDOFF_TIMING)
	python3 checks/handoff_sdc.py $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    --sdc $(level) $(mode)_$(corner) $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc \
	    --pair $(level) $(mode) $(corner) $(HANDOFF_CHECKS)/$(level)/$(mode)_$(corner).project.txt \
	    $(HANDOFF_CHECKS)/$(level)/$(mode)_$(corner).handoff.txt)))

# Liberty arcs against the routed timing, one corner a session, from the views SDC
define handoff_arcs
$(HANDOFF_CHECKS)/$(1)/arcs_$(2).txt: $$(HANDOFF_VIEWS_SDC_$(1)) $$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_INPUTS_$(1)) \
  $(HANDOFF_SCRIPTS)/arcs.tcl
	$$(call handoff_openroad,$(HANDOFF_SCRIPTS)/arcs.tcl,$$(@:.txt=.log),$$(HANDOFF_SESSION_$(1)) \
	  CORNER=$(2) SDC=$$< OUT=$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arcs,$(level),$(corner)))))

HANDOFF_ARCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(level)/arcs_$(corner).txt))

.PHONY: handoff-check-liberty
handoff-check-liberty: $(HANDOFF_ARCS) $(HANDOFF_FILES)
	python3 checks/liberty_arcs.py \
	  $(foreach level,$(HANDOFF_LEVELS),--sdc $(level) $(HANDOFF_VIEWS_SDC_$(level))) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	    --view $(level) $(corner) $(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF_CHECKS)/$(level)/arcs_$(corner).txt))

# LEF against the GDS and the final DEF, with a clear slot at every signal pin. The top's
# notch is the floorplan's, 186.894 by 83.700 um at the south-east corner.
HANDOFF_NOTCH_rdc_top := --notch 186.894 83.700
HANDOFF_BUILD_rdc_tile = $(TILE_BUILD)
HANDOFF_BUILD_rdc_top = $(HANDOFF_TOP_BUILD)
HANDOFF_LEF_CHECK = $(HANDOFF_PYTHON) checks/lef_views.py --level $(1) --lef $(2) --def $(HANDOFF_BUILD_$(1))/6_final.def \
  --gds $(HANDOFF)/$(1)/$(1).gds --lyt $(HANDOFF_BUILD_$(1))/objects/klayout.lyt $(HANDOFF_NOTCH_$(1))

.PHONY: handoff-check-lef
handoff-check-lef: $(HANDOFF_FILES)
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_LEF_CHECK,$(level),$(HANDOFF)/$(level)/$(level).lef) || status=1;) \
	exit $$status

.PHONY: handoff-check
handoff-check:
	status=0; \
	for check in handoff-check-sdc handoff-check-liberty handoff-check-lef; do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS  make $$check"; \
	  else echo "FAIL  make $$check"; status=1; fi; \
	done; \
	exit $$status

# Self-tests: a stand-alone SDC with one input budget cut from 60% to 55% of the period, a
# Liberty view with one setup arc 5 ps later, a tile LEF with one pin a track off, a top LEF
# whose M5 obstruction closes the notch, a tile LEF with one pin's slot closed, and a missing
# view
HANDOFF_DAMAGED := $(HANDOFF_CHECKS)/damaged

$(HANDOFF_DAMAGED)/rdc_tile_func_SS.sdc: $(HANDOFF)/rdc_tile/rdc_tile_func_SS.sdc
	@mkdir -p $(@D)
	sed 's/^set inputs_outside 0\.60$$/set inputs_outside 0.55/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL  self-test: the damage does not apply to $<"; exit 1; }

$(HANDOFF_DAMAGED)/func_SS.handoff.txt: $(HANDOFF_DAMAGED)/rdc_tile_func_SS.sdc $(HANDOFF_INPUTS_rdc_tile) $(HANDOFF_SCRIPTS)/timing.tcl
	$(call handoff_openroad,$(HANDOFF_SCRIPTS)/timing.tcl,$(@:.txt=.log),$(HANDOFF_SESSION_rdc_tile) \
	  CORNER=SS SDC=$< OUT=$@)

.PHONY: handoff-selftest
handoff-selftest: $(HANDOFF_DAMAGED)/func_SS.handoff.txt $(HANDOFF_CHECKS)/rdc_tile/func_SS.project.txt \
  $(HANDOFF_CHECKS)/rdc_tile/arcs_SS.txt $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_DAMAGED)
	python3 checks/liberty_arcs.py --damage $(HANDOFF)/rdc_tile/rdc_tile_SS.lib $(HANDOFF_DAMAGED)/rdc_tile_SS.lib
	$(HANDOFF_PYTHON) checks/lef_views.py --damage pin $(HANDOFF)/rdc_tile/rdc_tile.lef $(HANDOFF_DAMAGED)/rdc_tile.lef
	$(HANDOFF_PYTHON) checks/lef_views.py --damage notch $(HANDOFF)/rdc_top/rdc_top.lef $(HANDOFF_DAMAGED)/rdc_top.lef
	$(HANDOFF_PYTHON) checks/lef_views.py --damage access $(HANDOFF)/rdc_tile/rdc_tile.lef $(HANDOFF_DAMAGED)/rdc_tile_access.lef
	@passed=0; failed=0; \
	$(call expect_failure,SDC budget changed,python3 checks/handoff_sdc.py --sdc rdc_tile func_SS $(HANDOFF_DAMAGED)/rdc_tile_func_SS.sdc \
	  --pair rdc_tile func SS $(HANDOFF_CHECKS)/rdc_tile/func_SS.project.txt $(HANDOFF_DAMAGED)/func_SS.handoff.txt,$(HANDOFF_DAMAGED)/sdc.log,rdc_tile func SS budgets); \
	$(call expect_failure,Liberty arc moved,python3 checks/liberty_arcs.py --view rdc_tile SS $(HANDOFF_DAMAGED)/rdc_tile_SS.lib \
	  $(HANDOFF_CHECKS)/rdc_tile/arcs_SS.txt,$(HANDOFF_DAMAGED)/liberty.log,rdc_tile SS setup); \
	$(call expect_failure,LEF pin moved,$(call HANDOFF_LEF_CHECK,rdc_tile,$(HANDOFF_DAMAGED)/rdc_tile.lef),$(HANDOFF_DAMAGED)/lef_pin.log,rdc_tile pins against the DEF); \
	$(call expect_failure,notch closed,$(call HANDOFF_LEF_CHECK,rdc_top,$(HANDOFF_DAMAGED)/rdc_top.lef),$(HANDOFF_DAMAGED)/lef_notch.log,rdc_top notch obstructions); \
	$(call expect_failure,pin slot closed,$(call HANDOFF_LEF_CHECK,rdc_tile,$(HANDOFF_DAMAGED)/rdc_tile_access.lef),$(HANDOFF_DAMAGED)/lef_access.log,rdc_tile pin access); \
	$(call expect_failure,missing view,python3 checks/liberty_arcs.py --view rdc_tile SS $(HANDOFF_DAMAGED)/missing.lib \
	  $(HANDOFF_CHECKS)/rdc_tile/arcs_SS.txt,$(HANDOFF_DAMAGED)/missing.log,rdc_tile SS); \
	$(self_test_summary)
