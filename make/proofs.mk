# Equivalence proofs of surviving sign-off mutants against the RTL, in SBY.
# Included from the Makefile, or run alone with make -f make/proofs.mk.

PROJECT_DIR ?= $(CURDIR)
PROOF_BUILD ?= $(PROJECT_DIR)/build/proofs
PROOF_SECONDS ?= 3600
PROOF_MUTANTS ?= 93 105

# Not equivalent on purpose: the flow must end it with a counterexample
PROOF_BAD_CASE = tests/cases/mutant_proof_gate_shut.json

.PHONY: mutant-proofs

# Every proof runs to its verdict, then the target fails if any was not proved
mutant-proofs:
	mkdir -p $(PROOF_BUILD)
	cd $(PROJECT_DIR) && status=0; \
	for mutant in $(PROOF_MUTANTS); do \
		nice -n 5 tests/proofs/run_proof.sh tests/proofs/mutant$$mutant/mutant.json \
			tests/proofs/mutant$$mutant/prove.sby $(PROOF_BUILD)/mutant$$mutant $(PROOF_SECONDS) pass || status=1; \
	done; \
	nice -n 5 tests/proofs/run_proof.sh $(PROOF_BAD_CASE) tests/proofs/mutant93/prove.sby \
		$(PROOF_BUILD)/bad_case 600 fail || status=1; \
	exit $$status
