# make prove: mutant 1 is equivalent at NUM_BASIS = 5. make wrong: the same proof must fail on a change that
# is not equivalent, and on the mutant itself at NUM_BASIS = 4.
ROOT := $(abspath ../../../..)
BUILD ?= $(ROOT)/build/mutant_proofs/mutant_1

.PHONY: prove wrong
prove:
	./prove.sh mutant $(BUILD)
	@echo "mutant 1: proved equivalent at NUM_BASIS = 5"

wrong:
	@if ./prove.sh wrong $(BUILD)/wrong; then echo "the proof passed head_frame[2] stuck at 0"; exit 1; fi
	@if ./prove.sh mutant $(BUILD)/k4 4; then echo "the proof passed the mutant at NUM_BASIS = 4"; exit 1; fi
	@echo "mutant 1: the proof fails on both non-equivalent changes, as it should"
