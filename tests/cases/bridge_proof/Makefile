ROOT := $(abspath ../../..)
RTL ?= $(ROOT)/build/eco/src/rtl
BRIDGE ?= $(RTL)/reg_bridge.v
BUILD ?= $(ROOT)/build/bridge_proof
PROVE = RTL_DIR=$(RTL) ./prove.sh

.PHONY: all prove wrong release cover
all: prove wrong release cover

# The AHB slave and the release 1.1 bridge meet every check on two free clocks.
prove:
	$(PROVE) $(BRIDGE) $(BUILD)/prove
	@echo "bridge proof: passed"

# Each wrong change must give a counterexample, not an error.
wrong:
	@for change in wrong wrong_abort; do \
	  mkdir -p $(BUILD)/$$change; \
	  perl -0p $$change.pl $(BRIDGE) > $(BUILD)/$$change/reg_bridge.v || exit 1; \
	  $(PROVE) $(BUILD)/$$change/reg_bridge.v $(BUILD)/$$change; status=$$?; \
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
	MODE=cover DEPTH=90 $(PROVE) $(BRIDGE) $(BUILD)/cover
	@echo "bridge proof: every cover reached"
