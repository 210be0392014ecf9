# Drop-in check of the fast top's LEF against the standard top's, and its self-test

BUILD ?= build
DROPIN_REFERENCE ?= views/rdc_top.lef
DROPIN_CANDIDATE ?= $(BUILD)/rdc_top_1600/views/rdc_top.lef
DROPIN_CHECK := python3 checks/lef_dropin.py

.PHONY: check-dropin check-dropin-selftest
check-dropin: $(if $(GRADE),$(TOP_LEF))
	$(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_CANDIDATE)

# Self-test copies
# The first AXI4-Lite pin lies on M4 at the west edge, so one track is 48 nm in y. The
# reordered copy has every number with four decimals, the shapes of each layer in reverse
# order and another first line, which the check must take as the same abstract.
DROPIN_SELFTEST := $(BUILD)/checks/dropin
DROPIN_SELFTEST_LEF := views/rdc_top.lef
DROPIN_MOVED_PIN = $(shell awk '$$1 == "PIN" && $$2 ~ /^s_axi_/ {print $$2; exit}' $(DROPIN_SELFTEST_LEF))

DROPIN_MOVE_PIN = awk -v pin='$(DROPIN_MOVED_PIN)' '$$1 == "PIN" && $$2 == pin {inside = 1} \
  inside && $$1 == "RECT" {$$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048)} \
  $$1 == "END" && $$2 == pin {inside = 0} {print}'
DROPIN_GROW = awk '$$1 == "SIZE" {$$2 = sprintf("%.3f", $$2 + 0.054)} {print}'
DROPIN_CUT = head -c $$(($$(wc -c < $<) / 2))
DROPIN_REORDER = awk 'function flush() {while (count) print held[count--]} \
  NR == 1 {print "\# Written by the drop-in self-test"; next} \
  $$1 == "RECT" {for (field = 2; field <= 5; field++) $$field = sprintf("%.4f", $$field); held[++count] = $$0; next} \
  {flush(); print} END {flush()}'

define dropin_damaged
@mkdir -p $(@D)
$(1) $< > $@.new
@! cmp -s $< $@.new || { echo "FAIL  self-test: the damage does not apply to $<"; rm $@.new; exit 1; }
@mv $@.new $@
endef

$(DROPIN_SELFTEST)/moved_pin.lef: $(DROPIN_SELFTEST_LEF)
	$(call dropin_damaged,$(DROPIN_MOVE_PIN))

$(DROPIN_SELFTEST)/size.lef: $(DROPIN_SELFTEST_LEF)
	$(call dropin_damaged,$(DROPIN_GROW))

$(DROPIN_SELFTEST)/truncated.lef: $(DROPIN_SELFTEST_LEF)
	$(call dropin_damaged,$(DROPIN_CUT))

$(DROPIN_SELFTEST)/reordered.lef: $(DROPIN_SELFTEST_LEF)
	$(call dropin_damaged,$(DROPIN_REORDER))

# One run of the check against a candidate: $(call dropin_expect,CASE,CANDIDATE,EXIT,VERDICT,LINE).
# The run must exit with EXIT, end on a line that starts with VERDICT and, where LINE is
# given, print a line that starts with LINE.
define dropin_expect
$(DROPIN_CHECK) $(DROPIN_SELFTEST_LEF) $(2) > $(DROPIN_SELFTEST)/$(1).log 2>&1; status=$$?; \
verdict=$$(tail -n 1 $(DROPIN_SELFTEST)/$(1).log); \
if [ $$status -eq $(3) ] && awk -v verdict='$(4)' -v line='$(5)' \
  'line == "" || index($$0, line) == 1 {found = 1} {last = $$0} END {exit !(found && index(last, verdict) == 1)}' \
  $(DROPIN_SELFTEST)/$(1).log; then \
  echo "PASS  self-test $(1): exit $$status, $$verdict"; passed=$$((passed + 1)); \
else \
  echo "FAIL  self-test $(1): exit $$status where $(3) and $(4) were expected (log $(DROPIN_SELFTEST)/$(1).log)"; \
  failed=$$((failed + 1)); \
fi
endef

check-dropin-selftest: $(addprefix $(DROPIN_SELFTEST)/,moved_pin.lef size.lef truncated.lef reordered.lef)
	@rm -f $(DROPIN_SELFTEST)/missing.lef
	@passed=0; failed=0; \
	$(call dropin_expect,same,$(DROPIN_SELFTEST_LEF),0,PASS  lef drop-in: ,); \
	$(call dropin_expect,reordered,$(DROPIN_SELFTEST)/reordered.lef,0,PASS  lef drop-in: ,note: ignored comments); \
	$(call dropin_expect,moved_pin,$(DROPIN_SELFTEST)/moved_pin.lef,1,FAIL  lef drop-in: 1 difference,FAIL  lef drop-in: pin $(DROPIN_MOVED_PIN):); \
	$(call dropin_expect,size,$(DROPIN_SELFTEST)/size.lef,1,FAIL  lef drop-in: 1 difference,FAIL  lef drop-in: SIZE:); \
	$(call dropin_expect,truncated,$(DROPIN_SELFTEST)/truncated.lef,2,FAIL  lef drop-in: cannot read the candidate,); \
	$(call dropin_expect,missing,$(DROPIN_SELFTEST)/missing.lef,2,FAIL  lef drop-in: cannot read the candidate,); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
