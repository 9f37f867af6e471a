ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/build/eco/src/rtl
BRIDGE ?= $(RTL)/reg_bridge.v
BUILD ?= $(ROOT)/build/bridge_proof
PROVE = RTL_DIR=$(RTL) ./prove.sh

# RESET_SEEN=1 adds the check that every core reset reaches the fabric, and the wrong changes of
# that check for the bridge under proof (release 2.3's by default, a later release's as its own
# target sets).
RESET_SEEN ?= 0
RESET_WRONG_CHANGES ?= wrong_shown wrong_kept
SETTINGS = RESET_SEEN=$(RESET_SEEN)
WRONG_CHANGES = wrong wrong_abort $(if $(filter 1,$(RESET_SEEN)),$(RESET_WRONG_CHANGES))

.PHONY: all prove wrong release cover reset-unseen
all: prove wrong release cover

# The AHB slave and the release 1.1 bridge meet every check on two free clocks.
prove:
	$(PROVE) $(BRIDGE) $(BUILD)/prove $(SETTINGS)
	@echo "bridge proof: passed"

# Each wrong change must give a counterexample, not an error.
wrong:
	@for change in $(WRONG_CHANGES); do \
	  mkdir -p $(BUILD)/$$change; \
	  perl -0p $$change.pl $(BRIDGE) > $(BUILD)/$$change/reg_bridge.v || exit 1; \
	  $(PROVE) $(BUILD)/$$change/reg_bridge.v $(BUILD)/$$change $(SETTINGS); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$change.pl: no counterexample (exit $$status)"; exit 1; fi; \
	  echo "bridge proof: fails on $$change.pl, as it should"; \
	done

# The release 1.0 bridge returns the read data of a request that a fabric reset cut.
release:
	@RTL_DIR=$(ROOT)/rtl ./prove.sh $(ROOT)/rtl/reg_bridge.v $(BUILD)/release CORE_RESETS=0 DATA_FROM_ADDRESS=1 \
	  DATA_CHECK_ONLY=1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "no counterexample for the release 1.0 bridge (exit $$status)"; exit 1; fi
	cat $(BUILD)/release/trace.txt
	@echo "bridge proof: fails on the release 1.0 bridge, as it should"

cover:
	MODE=cover DEPTH=90 $(PROVE) $(BRIDGE) $(BUILD)/cover $(SETTINGS)
	@echo "bridge proof: every cover reached"

# A bridge without release 2.4's fix (BRIDGE, release 2.2's or 2.3's) lets a core reset pass
# that the fabric never samples after it. Only the failure of that check counts.
reset-unseen:
	@$(PROVE) $(BRIDGE) $(BUILD)/reset_unseen RESET_SEEN=1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "no counterexample for a core reset unseen (exit $$status)"; exit 1; fi
	@grep -q "failed assertion.*core_reset_observer" $(BUILD)/reset_unseen/sby.log || \
	  { echo "the counterexample fails another check"; exit 1; }
	cat $(BUILD)/reset_unseen/trace.txt
	@echo "bridge proof: a core reset passes unseen on this bridge, as it should"
