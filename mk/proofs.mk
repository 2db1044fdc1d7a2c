# MUTANT PROOFS
# Each proof shows that a surviving mutant of the sign-off draw changes no output of its
# harness. Its bad twin, a nearby change that does alter an output, must end in a
# counterexample in the same harness.
PROOF_DIR := build/proofs
PROOFS := tile_5

.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	scripts/run_proof.sh $* tests/cases/mutants/$*.patch $(PROOF_DIR)/$*
	scripts/run_proof.sh $* tests/cases/mutants/$*_bad.patch $(PROOF_DIR)/$*_bad fail
