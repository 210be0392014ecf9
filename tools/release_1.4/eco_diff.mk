# Difference of the ECO'd top from release 1.3's top, held to the list of changed registers

ECO_BUILD ?= $(BUILD)/rdc_top_eco
ECO_POINTS := eco/changed_points.txt
ECO_DIFF_BUILD := $(EQUIV_BUILD)/eco_diff
ECO_DIFF_BUDGET_S := 600

# A gate of the register file, which the slave's changed logic does not read
ECO_DIFF_MUTANT := u_regfile.

# $(call run_eco_diff,WORK,SETTINGS), the settings as NAME=VALUE words for tools/eco_diff.sh
define run_eco_diff
TOP_BUILD=$(TOP_BUILD) ECO_BUILD=$(ECO_BUILD) TILE_BUILD=$(TILE_BUILD) POINTS=$(ECO_POINTS) WORK=$(1) $(2) \
  FLOW_LIB=$(FLOW_LIB) THREADS=$(THREADS) BUDGET_S=$(ECO_DIFF_BUDGET_S) EQCHECK="$(EQCHECK)" bash tools/eco_diff.sh
endef

.PHONY: eco-diff eco-diff-selftest
eco-diff:
	$(call run_eco_diff,$(ECO_DIFF_BUILD))

# The ECO netlist with one more gate changed must fail the check.
eco-diff-selftest:
	$(call run_eco_diff,$(ECO_DIFF_BUILD)_selftest,MUTANT_WITHIN=$(ECO_DIFF_MUTANT))
