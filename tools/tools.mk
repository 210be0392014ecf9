# Tool commands and how the flow runs them

THREADS ?= 4

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# Synthesis: $(call run_synth,TOP,FILE_LIST,SDC,OUT_DIR,SETTINGS), the settings as
# NAME=VALUE words for the script (SYNTH_LIBRARY_DIR, SYNTH_BLACKBOX, SYNTH_MACRO_LIBS,
# SYNTH_KEEP)
# The run record makes the exit code tell whether the run came to its end.
define run_synth
@mkdir -p $(4)/logs $(4)/reports
$(5) THREADS=$(THREADS) FLOW_LIB=$(FLOW_LIB) $(GATESYN) --run-record $(4)/logs/1_synth.run.json \
  tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/logs/1_synth.log 2>&1 \
  || { tail -20 $(4)/logs/1_synth.log; exit 1; }
@grep -E "FLOW-040|FLOW-046|^kept " $(4)/logs/1_synth.log || true
endef

# Layout: $(call run_pnr,SCRIPT,LOG,SETTINGS), the settings as NAME=VALUE words that the
# script reads from its environment
define run_pnr
@mkdir -p $(dir $(2))
$(3) FLOW_LIB=$(FLOW_LIB) THREADS=$(THREADS) $(LAYPNR) -exit -no_splash -threads $(THREADS) \
  $(1) > $(2) 2>&1 || { grep -E "ERROR|Error" $(2) | head -20; tail -20 $(2); exit 1; }
endef

# Layout run that must fail, for a check's self-test: $(call run_pnr_failing,SCRIPT,LOG,SETTINGS)
# succeeds only when the script exits with an error
define run_pnr_failing
@mkdir -p $(dir $(2))
! $(3) FLOW_LIB=$(FLOW_LIB) THREADS=$(THREADS) $(LAYPNR) -exit -no_splash -threads $(THREADS) \
  $(1) > $(2) 2>&1 < /dev/null
endef
