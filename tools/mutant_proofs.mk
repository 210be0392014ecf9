# Answers to the mutants that survive the bench runs
# The equivalence checker runs where it gives an answer, and Yosys with ABC stand in where it
# can't (see README.rst).

MUTANT_PROOFS_BUILD := $(BUILD)/mutant_proofs
MUTANT_PROOFS_TIME_S ?= 900

.PHONY: mutant-proofs
mutant-proofs:
	python3 tools/mutant_proofs.py --build $(MUTANT_PROOFS_BUILD) --time-limit $(MUTANT_PROOFS_TIME_S) \
	  --jobs $(THREADS)
