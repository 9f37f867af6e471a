# make prove: mutant 91 of the seed-7 draw is equivalent at the AHB ports. make wrong: the proof must fail on
# a bridge that hands over the read result a cycle late.
ROOT := $(abspath ../../../..)
BUILD ?= $(ROOT)/build/mutant_proofs/seed7_mutant_91

.PHONY: prove wrong
prove:
	./prove.sh mutant $(BUILD)/mutant
	@echo "seed-7 mutant 91: proved equivalent"

wrong:
	@if ./prove.sh wrong $(BUILD)/wrong; then echo "the proof passed a late read result"; exit 1; fi
	@echo "seed-7 mutant 91: the proof fails on the late read result, as it should"
