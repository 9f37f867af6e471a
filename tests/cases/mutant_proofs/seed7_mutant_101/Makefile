# make prove: mutant 101 of the seed-7 draw is equivalent at the fold interface of the Gram lane, and the
# entry sums ignore fold_entry outside fold_valid. make wrong: each proof must fail on a change that is not
# equivalent, the lane proof on the mutant without the idle block start, and the cut of fold_re and fold_im on
# a mutant whose fold_re reads fold_entry.
ROOT := $(abspath ../../../..)
BUILD ?= $(ROOT)/build/mutant_proofs/seed7_mutant_101

.PHONY: prove wrong
prove:
	./prove.sh mutant $(BUILD)/mutant
	./prove_sums.sh $(BUILD)/sums
	@echo "seed-7 mutant 101: proved equal at the fold interface that the sums read"

wrong:
	./prove.sh wrong $(BUILD)/wrong fail
	./prove.sh mutant $(BUILD)/no_idle_start fail NO_IDLE_START
	./prove_sums.sh $(BUILD)/sums_any_entry fail ANY_ENTRY
	./prove.sh cone $(BUILD)/cone; test $$? -eq 3
	@echo "seed-7 mutant 101: the proofs fail on all four, as they should"
