# Answers to the mutants that survive the bench runs
# The equivalence checker runs where it gives an answer, and Yosys with ABC stand in where it
# can't (see README.rst).

MUTANT_PROOFS_BUILD := $(BUILD)/mutant_proofs
MUTANT_PROOFS_TIME_S ?= 900

.PHONY: mutant-proofs
mutant-proofs:
	python3 tools/mutant_proofs.py --build $(MUTANT_PROOFS_BUILD) --time-limit $(MUTANT_PROOFS_TIME_S) \
	  --jobs $(THREADS)

# Proofs that the logic removed since release 1.1 changed no output
REMOVAL_PROOFS_BUILD := $(BUILD)/removal_proofs

.PHONY: removal-proofs
removal-proofs:
	python3 tools/removal_proofs.py --build $(REMOVAL_PROOFS_BUILD) --time-limit $(MUTANT_PROOFS_TIME_S) \
	  --jobs $(THREADS)

# Proofs that the register clock gates of release 1.2 change no output of their module
GATING_PROOFS_BUILD := $(BUILD)/gating_proofs

.PHONY: gating-proofs
gating-proofs:
	python3 tools/gating_proofs.py --build $(GATING_PROOFS_BUILD) --jobs $(THREADS)
