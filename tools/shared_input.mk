# Paths through gates with one net on two inputs, at both levels, on the build as it stands

SHARED_INPUT_MARGIN ?= 5
SHARED_INPUT_PATHS ?= 10

# $(call run_shared_input,LEVEL,SETTINGS), one shell line that sets status=1 on a miss or
# on a run that gives no verdict. The target names no flow stage, so that it times what the
# build holds and never starts a layout run.
define run_shared_input
mkdir -p $(BUILD)/$(1)$(LEVEL_SUFFIX)/logs; \
$(2) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1)$(LEVEL_SUFFIX)/reports MARGIN=$(SHARED_INPUT_MARGIN) PATHS=$(SHARED_INPUT_PATHS) \
  FLOW_LIB=$(FLOW_LIB) THREADS=$(THREADS) $(LAYPNR) -exit -no_splash -threads $(THREADS) \
  tools/shared_input_paths.tcl > $(BUILD)/$(1)$(LEVEL_SUFFIX)/logs/shared_input_paths.log 2>&1 < /dev/null || status=1; \
grep -E '^(PASS|FAIL)  shared-input paths' $(BUILD)/$(1)$(LEVEL_SUFFIX)/logs/shared_input_paths.log \
  || { echo "FAIL  shared-input paths $(1): no verdict, see $(BUILD)/$(1)$(LEVEL_SUFFIX)/logs/shared_input_paths.log"; \
       grep -E 'ERROR|Error' $(BUILD)/$(1)$(LEVEL_SUFFIX)/logs/shared_input_paths.log | head -5; status=1; }
endef

.PHONY: shared-input-paths
shared-input-paths:
	@status=0; \
	$(call run_shared_input,rdc_tile,$(TILE_LAYOUT)); \
	$(call run_shared_input,rdc_top,$(TOP_LAYOUT)); \
	exit $$status
