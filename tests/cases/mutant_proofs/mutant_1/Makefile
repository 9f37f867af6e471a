# make prove: mutant 1 is equivalent at NUM_BASIS = 5, in release 1.0's capture unit and in the ones that
# releases 1.1 and 2.0 build. make wrong: the same proof must fail on a change that is not equivalent, and
# on the mutant itself at NUM_BASIS = 4, both in release 2.0's unit.
ROOT := $(abspath ../../../..)
BUILD ?= $(ROOT)/build/mutant_proofs/mutant_1
ECO_RTL ?= $(ROOT)/build/eco/src/rtl
GRADE_RTL ?= $(ROOT)/build/grade/src/rtl

.PHONY: prove wrong
prove:
	./prove.sh mutant $(BUILD)/release_1.0
	RTL_DIR=$(ECO_RTL) ./prove.sh mutant $(BUILD)/release_1.1
	RTL_DIR=$(GRADE_RTL) ./prove.sh mutant $(BUILD)/release_2.0
	@echo "mutant 1: proved equivalent at NUM_BASIS = 5 in releases 1.0, 1.1 and 2.0"

wrong:
	@if RTL_DIR=$(GRADE_RTL) ./prove.sh wrong $(BUILD)/wrong; then echo "the proof passed head_frame[2] stuck at 0"; exit 1; fi
	@if RTL_DIR=$(GRADE_RTL) ./prove.sh mutant $(BUILD)/k4 4; then echo "the proof passed the mutant at NUM_BASIS = 4"; exit 1; fi
	@echo "mutant 1: the proof fails on both non-equivalent changes, as it should"
