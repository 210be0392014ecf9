# Release 1.4: the AXI slave's ordering change, in metal only on 1.3's routed top
#
# 1.3's RTL, bench, vectors and model stay as they are, so that the flow above still builds
# 1.3's top. The change is the patch in eco/, applied to a copy, and the ECO'd top is built
# from 1.3's routed database by the stages below.

ECO_SRC ?= $(BUILD)/eco/src
ECO_BUILD ?= $(BUILD)/rdc_top_eco
ECO_DESIGN ?= eco/design.json
ECO_KEYS := $(ECO_BUILD)/keys
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_APPLIED := $(ECO_SRC)/.applied
ECO_NETLIST := $(ECO_BUILD)/1_synth.v
ECO_CONNECT := $(ECO_BUILD)/7_1_connect.def
ECO_ROUTE := $(ECO_BUILD)/7_2_route_scratch.def
ECO_SPLICED := $(ECO_BUILD)/7_3_routed.def
ECO_FINAL := $(ECO_BUILD)/6_final.odb
ECO_FINAL_DEF := $(ECO_BUILD)/6_final.def
ECO_FINAL_NETLIST := $(ECO_BUILD)/6_final.v
ECO_SPEF := $(ECO_BUILD)/6_final.spef
ECO_GDS := $(ECO_BUILD)/6_final.gds
ECO_PICTURE := $(ECO_BUILD)/rdc_top_eco.png
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_LIBS := $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/rdc_top_$(corner).lib)
ECO_LAYOUT = BUILD_DIR=$(ECO_BUILD) SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) \
  TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_CLOCK=$(TOP_TILE_CLOCK)

# Patched copy
# A patch that no longer applies exactly stops the build.
$(ECO_KEYS)/src.key: FORCE
	$(call content_key,$(ECO_PATCHES) $(ECO_DESIGN) $(sort $(shell find rtl tb tests model -type f)))

$(ECO_APPLIED): $(ECO_KEYS)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Synthesis of the patched RTL, the reference that the ECO'd netlist is proved against
$(ECO_KEYS)/1_synth.key: $(ECO_APPLIED) $(TILE_VIEWS_KEY) FORCE
	$(call content_key,$(wildcard $(ECO_SRC)/rtl/*.sv) $(TOP_SDC) $(TILE_VIEWS_KEY) tools/synth.tcl tools/tools.mk \
	  $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/rc.tcl)

$(ECO_NETLIST): $(ECO_KEYS)/1_synth.key
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_SRC)/rtl/rdc_pkg.sv $(ECO_SRC)/rtl/rdc_top.sv > $(ECO_BUILD)/rtl.f
	$(call run_synth,rdc_top,$(ECO_BUILD)/rtl.f,$(TOP_SDC),$(ECO_BUILD),$(subst \
	  SYNTH_LIBRARY_DIR=$(RTL_DIR),SYNTH_LIBRARY_DIR=$(ECO_SRC)/rtl,$(TOP_SYNTH_SETTINGS)))

# Spares connected, on 1.3's routed top
$(ECO_KEYS)/7_1_connect.key: $(TOP_KEYS)/6_final.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/metal_eco.tcl)

$(ECO_CONNECT): $(ECO_KEYS)/7_1_connect.key | $(TOP_FINAL)
	$(call run_pnr,$(TOP_SCRIPTS)/metal_eco.tcl,$(ECO_BUILD)/logs/7_1_connect.log,$(ECO_LAYOUT) START_DB=$(TOP_FINAL))

# The changed nets routed alone, with every other net held
$(ECO_KEYS)/7_2_route.key: $(ECO_KEYS)/7_1_connect.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/metal_eco_route.tcl)

$(ECO_ROUTE): $(ECO_KEYS)/7_2_route.key | $(ECO_CONNECT)
	$(call run_pnr,$(TOP_SCRIPTS)/metal_eco_route.tcl,$(ECO_BUILD)/logs/7_2_route.log,$(ECO_LAYOUT))

$(ECO_KEYS)/7_3_splice.key: $(ECO_KEYS)/7_2_route.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/metal_eco_splice.py)

$(ECO_SPLICED): $(ECO_KEYS)/7_3_splice.key | $(ECO_ROUTE)
	python3 $(TOP_SCRIPTS)/metal_eco_splice.py $(ECO_CONNECT) $(ECO_ROUTE) $(ECO_BUILD)/eco_nets.txt $@

# Database, netlist, extraction and timing of the ECO'd top
$(ECO_KEYS)/6_final.key: $(ECO_KEYS)/7_3_splice.key FORCE
	$(call content_key,$< $(TOP_SCRIPTS)/metal_eco_final.tcl)

$(ECO_FINAL) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_SPEF) &: $(ECO_KEYS)/6_final.key | $(ECO_SPLICED)
	$(call run_pnr,$(TOP_SCRIPTS)/metal_eco_final.tcl,$(ECO_BUILD)/logs/6_final.log,$(ECO_LAYOUT))

# GDS, as for 1.3's top
$(ECO_GDS): $(ECO_FINAL_DEF) $(TILE_GDS)
	@mkdir -p $(ECO_BUILD)/objects $(ECO_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/objects/klayout.lyt --lef-files $(KIT_LEFS) $(TILE_LEF) --reference-dir $(<D)
	klayout -zz -rd design_name=rdc_top -rd in_def=$< -rd in_files="$(KIT_GDS) $(TILE_GDS)" -rd seal_file= \
	  -rd layer_map= -rd tech_file=$(ECO_BUILD)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }

# Timing views, one corner a session, with 1.3's views script; its LEF is not handed over,
# since the ECO keeps 1.3's pins and obstructions
$(ECO_VIEWS_DIR)/rdc_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO_VIEWS_DIR)/rdc_top_%.lib: $(ECO_FINAL) $(ECO_SPEF) $(ECO_VIEWS_DIR)/rdc_top_views.sdc $(TOP_SCRIPTS)/views.tcl \
  $(TOP_SCRIPTS)/notch.tcl $(TOP_VIEWS_SETTINGS)
	$(call run_pnr,$(TOP_SCRIPTS)/views.tcl,$(ECO_BUILD)/logs/views_$*.log,$(ECO_LAYOUT) \
	  SDC=$(ECO_VIEWS_DIR)/rdc_top_views.sdc CORNER=$* TILE_LIB=$(TOP_TILE_LIB_$*) \
	  VIEWS_SETTINGS=$(TOP_VIEWS_SETTINGS))
	$(call mark_views,$@,rdc_top_eco,views-eco)

# Released copies of the ECO'd top: the Liberty views and the netlist as built, the SPEF and
# the GDS compressed without a time stamp
ECO_RELEASE := views/rdc_top_eco
.PHONY: release-eco
release-eco: $(ECO_LIBS) $(ECO_FINAL_NETLIST) $(ECO_SPEF) $(ECO_GDS)
	mkdir -p $(ECO_RELEASE)
	cp $(ECO_LIBS) $(ECO_FINAL_NETLIST) $(ECO_RELEASE)/
	gzip -n -9 -c $(ECO_SPEF) > $(ECO_RELEASE)/6_final.spef.gz
	gzip -n -9 -c $(ECO_GDS) > $(ECO_RELEASE)/6_final.gds.gz

# Picture
$(ECO_PICTURE): $(ECO_FINAL_DEF) $(TOP_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) FLOW_LIB=$(FLOW_LIB) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(TOP_SCRIPTS)/picture.tcl \
	  > $(ECO_BUILD)/logs/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/picture.log; exit 1; }

# Close-up of the change: the slave's column with groups 38 and 39, the spares used, the
# gates whose pins moved and the rerouted nets by layer. It needs Python with KLayout's module.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
ECO_CLOSEUP := $(ECO_BUILD)/rdc_top_eco_closeup.png
$(ECO_CLOSEUP): $(ECO_FINAL_DEF) $(TOP_SCRIPTS)/eco_picture.py
	$(PYTHON_KLAYOUT) $(TOP_SCRIPTS)/eco_picture.py $< $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/reports/eco_spares.txt \
	  $@ $(KIT_LEFS) > $(ECO_BUILD)/logs/picture_closeup.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/picture_closeup.log; exit 1; }

.PHONY: eco-src synth-eco connect-eco route-eco final-eco gds-eco views-eco picture-eco
eco-src: $(ECO_APPLIED)
synth-eco: $(ECO_NETLIST)
connect-eco: $(ECO_CONNECT)
route-eco: $(ECO_SPLICED)
final-eco: $(ECO_FINAL)
gds-eco: $(ECO_GDS)
views-eco: $(ECO_LIBS)
picture-eco: $(ECO_PICTURE) $(ECO_CLOSEUP)

ALL_RESULTS += $(ECO_NETLIST) $(ECO_FINAL) $(ECO_GDS) $(ECO_LIBS) $(ECO_PICTURE) $(ECO_CLOSEUP)
