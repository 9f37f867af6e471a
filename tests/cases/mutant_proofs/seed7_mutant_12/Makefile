# make prove: mutant 12 of the seed-7 draw is equivalent at the outputs of the sequencer and the entry sums.
# make wrong: the proof must fail on a run_start that holds, and on a block_begin that also pulses at the start.
ROOT := $(abspath ../../../..)
BUILD ?= $(ROOT)/build/mutant_proofs/seed7_mutant_12

.PHONY: prove wrong
prove:
	./prove.sh mutant $(BUILD)/mutant
	@echo "seed-7 mutant 12: proved equivalent"

wrong:
	@if ./prove.sh wrong $(BUILD)/wrong; then echo "the proof passed a run_start that holds"; exit 1; fi
	@if ./prove.sh wrong_begin $(BUILD)/wrong_begin; then echo "the proof passed an extra block_begin"; exit 1; fi
	@echo "seed-7 mutant 12: the proof fails on both, as it should"
