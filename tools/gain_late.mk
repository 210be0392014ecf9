# Late-gain check of the timing loop

GAIN_LATE_BUILD ?= $(SIM_BUILD)/gain_late
GAIN_LATE_RUN ?= s1_gain_write
GAIN_LATE_RTL ?= rtl
GAIN_LATE_FILE ?= rdc_timing_loop.sv
GAIN_LATE_SIGNALS ?= kp_shift_held ki_shift_held

GAIN_LATE_COPY = $(GAIN_LATE_BUILD)/rtl
GAIN_LATE_EDIT ?= python3 tools/gain_late.py $(GAIN_LATE_COPY)/$(GAIN_LATE_FILE) $(GAIN_LATE_SIGNALS)
GAIN_LATE_POPPY = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed $(SIM_SEED)

# The top's RTL files, taken from the RTL under test and from the edited copy
GAIN_LATE_REAL_FILES = $(patsubst rtl/%,$(GAIN_LATE_RTL)/%,$(SIM_TOP_RTL))
GAIN_LATE_COPY_FILES = $(patsubst rtl/%,$(GAIN_LATE_COPY)/%,$(SIM_TOP_RTL))
GAIN_LATE_LOG = $(GAIN_LATE_BUILD)/late/rdc_top.$(GAIN_LATE_RUN).log

.PHONY: sim-gain-late

# The gain-write run must pass on the RTL and fail on a copy whose loop gains reach the
# terms one edge late. A late run that stops without an output mismatch (a copy that does
# not build, a watchdog) fails the target too. GAIN_LATE_EDIT=true leaves the copy as it
# is, which the target must then fail.
sim-gain-late:
	@case " $(SIM_TOP_RTL) " in *" rtl/$(GAIN_LATE_FILE) "*) ;; \
	  *) echo "FAIL  $@: rtl/$(GAIN_LATE_FILE) is not among the top's RTL files"; exit 1;; esac
	@[ -e tests/cases/$(GAIN_LATE_RUN)/stim.hex ] || { echo "FAIL  $@: no vectors for $(GAIN_LATE_RUN)"; exit 1; }
	@rm -rf $(GAIN_LATE_BUILD)
	@mkdir -p $(GAIN_LATE_COPY) $(GAIN_LATE_BUILD)/real $(GAIN_LATE_BUILD)/late
	cp -R $(GAIN_LATE_RTL)/. $(GAIN_LATE_COPY)/
	$(GAIN_LATE_EDIT)
	@diff -u $(GAIN_LATE_RTL)/$(GAIN_LATE_FILE) $(GAIN_LATE_COPY)/$(GAIN_LATE_FILE) || [ $$? -eq 1 ]
	@printf '%s\n' $(GAIN_LATE_REAL_FILES) $(SIM_CELL_MODELS) $(SIM_TOP_TB) > $(GAIN_LATE_BUILD)/real/rdc_top.f
	@printf '%s\n' $(GAIN_LATE_COPY_FILES) $(SIM_CELL_MODELS) $(SIM_TOP_TB) > $(GAIN_LATE_BUILD)/late/rdc_top.f
	@passed=0; failed=0; \
	echo "on $(GAIN_LATE_RTL)/:"; \
	$(call sim_runs,rdc_top,$(GAIN_LATE_RUN),$(GAIN_LATE_POPPY) --cache $(GAIN_LATE_BUILD)/real/cache \
	  -f $(GAIN_LATE_BUILD)/real/rdc_top.f --top $(SIM_TOP_BENCH),$(GAIN_LATE_BUILD)/real); \
	real_passed=$$passed; passed=0; failed=0; \
	echo "on the copy with the gains one edge late:"; \
	$(call sim_runs,rdc_top,$(GAIN_LATE_RUN),$(GAIN_LATE_POPPY) --cache $(GAIN_LATE_BUILD)/late/cache \
	  -f $(GAIN_LATE_BUILD)/late/rdc_top.f --top $(SIM_TOP_BENCH),$(GAIN_LATE_BUILD)/late); \
	if [ $$real_passed -ne 1 ]; then \
	  echo "FAIL  $@: $(GAIN_LATE_RUN) does not pass on $(GAIN_LATE_RTL)/"; exit 1; \
	elif [ $$passed -ne 0 ]; then \
	  echo "FAIL  $@: $(GAIN_LATE_RUN) passes with the gains one edge late"; exit 1; \
	elif ! grep -q 'BENCH FAIL: .*output mismatches' $(GAIN_LATE_LOG); then \
	  echo "FAIL  $@: the late copy stopped without an output mismatch (log $(GAIN_LATE_LOG))"; exit 1; \
	fi; \
	grep -m 1 '^MISMATCH' $(GAIN_LATE_LOG); \
	echo "PASS  $@: $(GAIN_LATE_RUN) passes on $(GAIN_LATE_RTL)/ and fails with the gains one edge late"
