# make prove: mutant 4 is equivalent to rtl/csr.v in front of the weight table. make wrong: the proof must
# fail on a change that is not equivalent, and on the mutant without the bridge protocol.
ROOT := $(abspath ../../../..)
BUILD ?= $(ROOT)/build/mutant_proofs/mutant_4

.PHONY: prove wrong
prove:
	./prove.sh mutant $(BUILD)/mutant
	@echo "mutant 4: proved equivalent"

wrong:
	@if ./prove.sh wrong $(BUILD)/wrong; then echo "the proof passed a response that does not wait"; exit 1; fi
	@if ./prove.sh mutant $(BUILD)/no_protocol NO_PROTOCOL; then echo "the proof passed without the bridge protocol"; exit 1; fi
	@echo "mutant 4: the proof fails on both, as it should"
