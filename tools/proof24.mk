# BRIDGE PROOF OF RELEASE 2.4
# Release 2.4's bridge meets every check of the bridge proof, check 5 included, and each wrong
# change of its answer handshake gives a counterexample. Release 2.3's bridge fails check 5,
# because a copy of the level left from an earlier core reset settles nothing.
PROOF24 = $(abspath $(BUILD))/bridge_proof24
PROOF24_WRONG = wrong_kept wrong_single wrong_level wrong_answer_reset

.PHONY: r24-bridge-proof r23-bridge-fails

r24-bridge-proof: r24-sources
	$(MAKE) --no-print-directory -C tests/cases/bridge_proof prove wrong cover RESET_SEEN=1 \
	  RESET_WRONG_CHANGES="$(PROOF24_WRONG)" RTL=$(abspath $(BUILD))/grade24/src/rtl BUILD=$(PROOF24)/r24

r23-bridge-fails: r23-sources
	$(MAKE) --no-print-directory -C tests/cases/bridge_proof reset-unseen \
	  RTL=$(abspath $(BUILD))/grade23/src/rtl BUILD=$(PROOF24)/r23
