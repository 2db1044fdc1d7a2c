# MUTANT PROOFS
# Each proof shows that a surviving mutant of the sign-off draw changes no output of its
# harness. Its bad twin, a nearby change that does alter an output of the tile or the top,
# must end in a counterexample in the same harness. tile_5 also runs a harness check, a
# change that alters its harness's outputs but no tile port. tile_99's twin runs only the
# task that reads the mutated tree, since its controller task alone takes about 13 minutes.
# Proofs in OPEN_PROOFS have not finished within the time CI allows, so they have
# targets of their own and stay out of make proofs.
PROOF_DIR := build/proofs
PROOFS := tile_99 tile_5 tile_21 tile_27 tile_110 top_6 top_10
OPEN_PROOFS := tile_105
BAD_TASKS_tile_99 := tree
CHECKS_tile_5 := harness_bad

.PHONY: proofs $(addprefix proof-,$(PROOFS) $(OPEN_PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS) $(OPEN_PROOFS)): proof-%:
	scripts/run_proof.sh $* tests/cases/mutants/$*.patch $(PROOF_DIR)/$*
	scripts/run_proof.sh $* tests/cases/mutants/$*_bad.patch $(PROOF_DIR)/$*_bad fail $(BAD_TASKS_$*)
	for check in $(CHECKS_$*); do \
	  scripts/run_proof.sh $* tests/cases/mutants/$*_$$check.patch $(PROOF_DIR)/$*_$$check fail $(BAD_TASKS_$*) || exit 1; \
	done
