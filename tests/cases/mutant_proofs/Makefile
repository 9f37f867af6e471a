# Each proof must pass, and must fail on its deliberately wrong change.
PROOFS := mutant_1 mutant_4 seed7_mutant_91 seed7_mutant_12 seed7_mutant_101

.PHONY: all
all:
	@for proof in $(PROOFS); do $(MAKE) --no-print-directory -C $$proof prove wrong || exit 1; done
