# BRIDGE PROOF OF RELEASE 2.5
# Release 2.5's bridge meets every check of the bridge proof, check 5 included, with the core
# reset taken at its port register, and each wrong change of its handshake gives a
# counterexample. Release 2.4's bridge still passes under the same harness.
PROOF25 = $(abspath $(BUILD))/bridge_proof25
PROOF25_WRONG = wrong_first_change wrong_port_kept wrong_no_capture wrong_level wrong_answer_reset

.PHONY: r25-bridge-proof r24-bridge-proof-new

r25-bridge-proof: r25-sources
	$(MAKE) --no-print-directory -C tests/cases/bridge_proof prove wrong cover RESET_SEEN=1 \
	  RESET_WRONG_CHANGES="$(PROOF25_WRONG)" RTL=$(abspath $(BUILD))/grade25/src/rtl BUILD=$(PROOF25)/r25

r24-bridge-proof-new: r24-sources
	$(MAKE) --no-print-directory -C tests/cases/bridge_proof prove RESET_SEEN=1 \
	  RTL=$(abspath $(BUILD))/grade24/src/rtl BUILD=$(PROOF25)/r24
