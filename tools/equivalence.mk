# Equivalence of each level's last netlist with its RTL

EQUIV_BUILD := $(BUILD)/equivalence$(LEVEL_SUFFIX)
EQUIV_BUDGET_S := 1200

# $(call run_equiv,DESIGN,LEVEL_BUILD,RTL_FILES,SETTINGS), the settings as NAME=VALUE words
# for tools/equiv.sh (CLOCKS, BLACKBOX, JOB_LINES, MUTANT)
define run_equiv
DESIGN=$(1) LEVEL_BUILD=$(2) RTL_FILES="$(3)" $(4) WORK=$(EQUIV_BUILD)/$(1)$(if $(findstring MUTANT,$(4)),_mutant) \
  RTL_DIR=$(RTL_DIR) FLOW_LIB=$(FLOW_LIB) THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET_S) \
  GATESYN="$(GATESYN)" LAYPNR="$(LAYPNR)" EQCHECK="$(EQCHECK)" bash tools/equiv.sh
endef

.PHONY: equiv equiv-tile equiv-top equiv-selftest
equiv: equiv-tile equiv-top

# The lock-up latches between the scan chains' clock trees have no partner in the RTL, and
# eqcheck's control rule stops on them, so it is off here too. That leaves glitches on the
# clock and clears unchecked in this proof.
equiv-tile:
	$(call run_equiv,rdc_tile,$(TILE_BUILD),$(TILE_RTL),CLOCKS=clk JOB_LINES="control_rule: off")

# The tile is a hardened block with its own proof, so the top compares it at its pins as a
# black box. Two clocks need the control rule off, which leaves glitches on clocks and clears
# and the crossings between clk and axi_clk unchecked here.
equiv-top:
	$(call run_equiv,rdc_top,$(TOP_BUILD),$(TOP_RTL),CLOCKS="clk axi_clk" BLACKBOX=rdc_tile JOB_LINES="control_rule: off")

# The tile's netlist with one gate inverted must fail (exit 1).
equiv-selftest:
	$(call run_equiv,rdc_tile,$(TILE_BUILD),$(TILE_RTL),CLOCKS=clk JOB_LINES="control_rule: off" MUTANT=1)
