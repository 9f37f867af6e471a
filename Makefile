include tools/flow.mk
include tools/sim.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk
include tools/release21.mk
include tools/release22.mk
include tools/release23.mk
include tools/bench23.mk
include tools/spare_eco.mk
include tools/eco23.mk
include tools/release24.mk
include tools/bench24.mk
include tools/eco24.mk
include tools/proof24.mk
include tools/eco25.mk
include tools/release25.mk
include tools/bench25.mk
include tools/proof25.mk

# Every release's layout: 1.0 from the RTL, 1.1 as the ECO on it, and the 1474.56 MHz grade's
# releases 2.0, 2.1, 2.2 (2.1 with spare cells), and 2.3, 2.4 and 2.5 (metal-only ECOs on 2.2,
# each superseding the one before).
.DEFAULT_GOAL := all
.PHONY: all
all:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory grade-layout
	$(MAKE) --no-print-directory r21-layout
	$(MAKE) --no-print-directory r22-layout
	$(MAKE) --no-print-directory r23-layout
	$(MAKE) --no-print-directory r24-layout
	$(MAKE) --no-print-directory r25-layout

.PHONY: picture
# The README's picture: the routed layout drawn by the layout flow, halved and cut to 16 colours.
picture:
	$(MAKE) --no-print-directory route-image
	python3 scripts/shrink_png.py doc/layout.png doc/layout_small.png --factor 2 --colours 16

.PHONY: bridge-proof
# The release 1.1 bridge on two free clocks, its wrong changes, release 1.0's counterexample, covers.
bridge-proof: eco-sources
	$(MAKE) --no-print-directory -C tests/cases/bridge_proof all

.PHONY: mutant-proofs
# Proofs that mutants which survive the bench change no output; each must also fail on a wrong change.
# Mutant 1's proof also runs on the capture units of releases 1.1 and 2.0.
mutant-proofs: eco-sources grade-sources
	$(MAKE) --no-print-directory -C tests/cases/mutant_proofs

.PHONY: ci test-model test-checks reset-x-test bench-ci gating slvt latency

# MODEL
test-model:
	python3 model/dpd_lse_model.py --self-test
	python3 model/make_cases.py --check

# OWN CHECKS ON BAD INPUTS
# Each must fail on the damaged input kept with the cases.
test-checks:
	@if python3 scripts/check_gating.py tests/cases/netlists/gated_bad.v; then echo "check_gating passed a bad netlist"; exit 1; fi
	@if python3 scripts/check_slvt.py tests/cases/netlists/gated_bad.v; then echo "check_slvt passed a bad netlist"; exit 1; fi
	@echo "test-checks: both checks fail on the bad netlist as they should"
	@if python3 scripts/icg_liberty.py $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	    $(BUILD)/icg_liberty_bad.lib; then echo "icg_liberty found clock-gate arcs in a library without gates"; exit 1; fi
	@echo "test-checks: icg_liberty fails on a library without clock gates as it should"

# The register file loses the reset of BLOCKS in a copy of the RTL; the four-state check must see it.
RESET_X_BAD := $(BUILD)/reset_x_bad
RESET_X_CSR = $(filter %/csr.v,$(RTL_FILES))
reset-x-test:
	@mkdir -p $(RESET_X_BAD)/rtl
	sed -f tests/cases/reset_x/no_blocks_reset.sed $(RESET_X_CSR) > $(RESET_X_BAD)/rtl/csr.v
	@if cmp -s $(RESET_X_CSR) $(RESET_X_BAD)/rtl/csr.v; then echo "the damage changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory reset-x BUILD=$(RESET_X_BAD) \
	    RTL_FILES="$(filter-out $(RESET_X_CSR),$(RTL_FILES)) $(RESET_X_BAD)/rtl/csr.v"; then \
	  echo "reset-x passed a register without reset"; exit 1; fi
	@echo "reset-x-test: the four-state check fails on the damaged copy as it should"

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
bench-ci:
	signoff run signoff/dpd_lse.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# TARGETS THE COMMAND DOES NOT MEASURE
gating: $(SYNTH_NETLIST)
	python3 scripts/check_gating.py $(SYNTH_NETLIST)

slvt: $(PLACED_DB)
	$(MAKE) --no-print-directory $(LAYOUT_NETLIST)
	python3 scripts/check_slvt.py $(LAYOUT_NETLIST)
	python3 scripts/check_gating.py $(LAYOUT_NETLIST)

latency:
	scripts/measure_latency

# POWER BREAKDOWN
# Sign-off's standard-cell power and area by unit and by kind, from a sign-off run folder and the
# routed netlist of its level; release 2.0's unless SIGNED_OFF and NETLIST name another.
POWER_BREAKDOWN_DIR := $(BUILD)/power_breakdown
POWER_BREAKDOWN_BAD := $(POWER_BREAKDOWN_DIR)/bad
POWER_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
.PHONY: power-breakdown power-breakdown-test
power-breakdown power-breakdown-test: SIGNED_OFF = $(BUILD)/signoff/dpd_lse_1475
power-breakdown power-breakdown-test: NETLIST = $(BUILD)/grade/dpd_lse/final.v

power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	python3 scripts/power_breakdown.py --run $(SIGNED_OFF) --netlist $(NETLIST) --lef $(POWER_LEFS) \
	  --out $(POWER_BREAKDOWN_DIR)/$(notdir $(SIGNED_OFF)).rst
	@cat $(POWER_BREAKDOWN_DIR)/$(notdir $(SIGNED_OFF)).rst

# Each case damages one input in a copy of the inputs, named by its file, and the breakdown must
# then fail; so must it when the power table is missing. The undamaged copy must pass first.
power-breakdown-test:
	@rm -rf $(POWER_BREAKDOWN_BAD); mkdir -p $(POWER_BREAKDOWN_BAD)/run/power $(POWER_BREAKDOWN_BAD)/lef
	@ln -s $(abspath $(SIGNED_OFF))/report.json $(POWER_BREAKDOWN_BAD)/run/report.json
	@ln -s $(abspath $(SIGNED_OFF))/power/instances.tsv $(POWER_BREAKDOWN_BAD)/run/power/instances.tsv
	@ln -s $(abspath $(NETLIST)) $(POWER_BREAKDOWN_BAD)/final.v
	@ln -s $(abspath $(POWER_LEFS)) $(POWER_BREAKDOWN_BAD)/lef/
	@breakdown="python3 scripts/power_breakdown.py --run $(POWER_BREAKDOWN_BAD)/run \
	  --netlist $(POWER_BREAKDOWN_BAD)/final.v --lef $(POWER_BREAKDOWN_BAD)/lef/*.lef"; \
	  if ! $$breakdown > $(POWER_BREAKDOWN_BAD)/check.txt 2>&1; then \
	    tail -3 $(POWER_BREAKDOWN_BAD)/check.txt; echo "power_breakdown fails on the undamaged inputs"; exit 1; fi; \
	  for case in tests/cases/power_breakdown/*.sed; do \
	    input=$$(basename $$case .sed); input=$${input%.*}; \
	    target=$$(find $(POWER_BREAKDOWN_BAD) -name $$input); source=$$(readlink $$target); \
	    rm $$target; sed -f $$case $$source > $$target; \
	    if cmp -s $$source $$target; then echo "$$case changes nothing"; exit 1; fi; \
	    if $$breakdown > $(POWER_BREAKDOWN_BAD)/check.txt 2>&1; then \
	      echo "$$case: power_breakdown passed a bad input"; exit 1; fi; \
	    echo "$$case: power_breakdown fails as it should"; grep "^FAIL" $(POWER_BREAKDOWN_BAD)/check.txt | cut -c1-160; \
	    rm $$target; ln -s $$source $$target; \
	  done; \
	  rm $(POWER_BREAKDOWN_BAD)/run/power/instances.tsv; \
	  if $$breakdown > $(POWER_BREAKDOWN_BAD)/check.txt 2>&1; then \
	    echo "power_breakdown passed a run without its power table"; exit 1; fi; \
	  echo "no power table: power_breakdown fails as it should"; grep "^FAIL" $(POWER_BREAKDOWN_BAD)/check.txt

# SIGN-OFF
# The whole sign-off run on the final layout, then the proof of the final netlist against the
# RTL and our own checks of the targets the run does not measure; every step runs, and any
# failure fails the target.
OWN_CHECKS := equivalence-final equivalence-final-test reset-x reset-x-test latency slvt check-floorplan \
  scan-flush scan-flush-test power-ratio power-ratio-test
.PHONY: signoff own-checks
# Release 1.0 first, then the ECO of release 1.1 on its routed database, then the grade's
# releases 2.0, 2.1, 2.2 and 2.3; release 2.2's run compares it with release 2.1's layout, and
# release 2.3's with release 2.2's.
# Once a release's layout is built, its sign-off run and its own checks share no file, so
# they run side by side; the own checks' log follows the run's. The sign-off command is called
# directly there, so that only one make at a time looks at the stage stamps.
# SIGNOFF_LOCK, where set, names a lock file that the sign-off run holds, so that lanes which
# share it sign off one at a time while their builds and own checks go on.
SIGNOFF_RUN = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run $(1) $(if $(RELEASE),--release)

# signoff_step LAYOUT,OWN_CHECKS,CONFIG,LOG
define signoff_step
	@status=0; $(MAKE) --no-print-directory $(1) || status=1; \
	  $(MAKE) --no-print-directory $(2) > $(BUILD)/$(4).log 2>&1 & own=$$!; \
	  $(call SIGNOFF_RUN,$(3)) || status=1; wait $$own || status=1; cat $(BUILD)/$(4).log; exit $$status
endef

SIGNOFF_STEPS := signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-2.2 signoff-2.5
.PHONY: $(SIGNOFF_STEPS) signoff-2.3 signoff-2.4
signoff-1.0:
	$(call signoff_step,final,own-checks,signoff/dpd_lse.toml,own_checks)
signoff-1.1:
	$(call signoff_step,eco-layout,eco-own-checks,$(ECO_SIGNOFF),eco_own_checks)
signoff-2.0:
	$(call signoff_step,grade-layout,grade-own-checks,$(GRADE_SIGNOFF),grade_own_checks)
signoff-2.1:
	$(call signoff_step,r21-layout,r21-own-checks,signoff/dpd_lse_1475_r21.toml,r21_own_checks)
signoff-2.2:
	$(call signoff_step,r22-layout,r22-own-checks,signoff/dpd_lse_1475_r22.toml,r22_own_checks)
signoff-2.3:
	$(call signoff_step,r23-layout r23-synth r23-sources,r23-own-checks,signoff/dpd_lse_1475_r23.toml,r23_own_checks)
signoff-2.4:
	$(call signoff_step,r24-layout r24-synth r24-sources r23-sources,r24-own-checks,signoff/dpd_lse_1475_r24.toml,r24_own_checks)
signoff-2.5:
	$(call signoff_step,r25-layout r25-synth r25-sources r24-sources,r25-own-checks,signoff/dpd_lse_1475_r25.toml,r25_own_checks)

# Every step runs, and any failure fails the target.
signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

# A check that fails while tb/pending lists it under its own name is a listed miss: it is
# printed with the row's reason and does not fail the target. Sign-off takes one list of open
# items, and tb/pending is the locked one.
own-checks:
	@passed=0; failed=0; listed=0; for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  elif grep -qs "^$$step " tb/pending; then listed=$$((listed + 1)); \
	    echo "=== $$step FAILED, listed in tb/pending:$$(grep "^$$step " tb/pending | cut -d' ' -f2-)"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$listed failed as listed, $$failed failed"; [ $$failed -eq 0 ]

# RELEASE
# Sign-off of the current releases (1.0, 1.1, 2.0, 2.1, 2.2 and 2.5) with the release bars and
# every own check, then the hand-over sets of releases 1.1 to 2.5 built from their runs, their
# checks, and the checks' failing cases (make views builds release 1.0's). In a lane, each step
# runs only if the one before passed. Releases 2.3 and 2.4, which release 2.5 supersedes, keep
# their own targets, release-23 and release-24.
.PHONY: release release-1x release-20 release-2x release-21 release-23 release-24 release-25
release:
	@mkdir -p $(BUILD)
	@(nice $(MAKE) --no-print-directory release-1x; first=$$?; nice $(MAKE) --no-print-directory release-20 \
	  && exit $$first) > $(BUILD)/release_1x.log 2>&1 & first=$$!; \
	  $(MAKE) --no-print-directory release-2x; status=$$?; wait $$first || status=1; \
	  echo "=== releases 1.0, 1.1 and 2.0"; cat $(BUILD)/release_1x.log; exit $$status

# Six releases one after another take over three hours, and four whole sign-offs side by side
# ran out of memory (run s12). So make release runs two lanes at four threads a step, with one
# sign-off at a time in each: releases 1.0, 1.1 and 2.0 in one, and releases 2.1, 2.2 and 2.5
# in the other, the longer, at the normal priority. In the second lane release 2.1's steps go
# beside release 2.2's and 2.5's, whose layouts are built while release 2.1 signs off, and the
# three sign-off runs take turns on one lock. The lanes share no build folder.
release-1x:
	$(MAKE) --no-print-directory signoff-1.0 signoff-1.1 RELEASE=1
	$(MAKE) --no-print-directory eco-views RELEASE=1
	$(MAKE) --no-print-directory eco-check-views-test

release-20:
	$(MAKE) --no-print-directory signoff-2.0 RELEASE=1
	$(MAKE) --no-print-directory grade-views RELEASE=1
	$(MAKE) --no-print-directory grade-check-views-test

SIGNOFF_LOCK_2X = $(BUILD)/signoff_2x.lock
release-2x:
	$(MAKE) --no-print-directory r21-layout
	@mkdir -p $(BUILD); $(MAKE) --no-print-directory release-21 SIGNOFF_LOCK=$(SIGNOFF_LOCK_2X) \
	  > $(BUILD)/release_21.log 2>&1 & lane=$$!; \
	  $(MAKE) --no-print-directory release-25 SIGNOFF_LOCK=$(SIGNOFF_LOCK_2X); status=$$?; \
	  wait $$lane || status=1; echo "=== release 2.1"; cat $(BUILD)/release_21.log; exit $$status

release-21:
	$(MAKE) --no-print-directory signoff-2.1 RELEASE=1
	$(MAKE) --no-print-directory r21-views RELEASE=1
	$(MAKE) --no-print-directory r21-check-views-test

release-23:
	$(MAKE) --no-print-directory r21-layout r22-layout
	$(MAKE) --no-print-directory r23-layout r23-synth r23-sources
	$(MAKE) --no-print-directory signoff-2.2 signoff-2.3 RELEASE=1
	$(MAKE) --no-print-directory r22-views RELEASE=1
	$(MAKE) --no-print-directory r22-check-views-test
	$(MAKE) --no-print-directory r23-views RELEASE=1
	$(MAKE) --no-print-directory r23-check-views-test

release-24:
	$(MAKE) --no-print-directory r21-layout r22-layout
	$(MAKE) --no-print-directory r24-layout r24-synth r24-sources r23-sources
	$(MAKE) --no-print-directory signoff-2.2 signoff-2.4 RELEASE=1
	$(MAKE) --no-print-directory r22-views RELEASE=1
	$(MAKE) --no-print-directory r22-check-views-test
	$(MAKE) --no-print-directory r24-views RELEASE=1
	$(MAKE) --no-print-directory r24-check-views-test

release-25:
	$(MAKE) --no-print-directory r21-layout r22-layout
	$(MAKE) --no-print-directory r25-layout r25-synth r25-sources r24-sources
	$(MAKE) --no-print-directory signoff-2.2 signoff-2.5 RELEASE=1
	$(MAKE) --no-print-directory r22-views RELEASE=1
	$(MAKE) --no-print-directory r22-check-views-test
	$(MAKE) --no-print-directory r25-views RELEASE=1
	$(MAKE) --no-print-directory r25-check-views-test

# CONTINUOUS INTEGRATION
# Releases 1.0 and 1.1 in one lane, release 2.1 of the grade in a second, release 2.0 in a
# third, and releases 2.2 to 2.5 in a fourth, whose sources are built in folders of their own;
# the other lanes' logs follow the first lane's. The bridge bench, the basis generator
# bench and the abort bench read release 1.1's and release 2.0's sources too, and write into
# shared folders, so all of them and their damaged copies run in release 2.1's lane, last, when
# the other lanes have long built those sources.
CI_STEPS := test-model test-checks bench-ci eco-bench-ci reset-x reset-x-test latency ci-place gating slvt
CI_GRADE_STEPS := r21-bench-ci r21-latency r21-ci-place r21-gating r21-slvt r21-fab-status fab-status-test \
  r21-basis-round basis-round-test r21-abort-flush abort-flush-test
CI_GRADE20_STEPS := grade-bench-ci grade-latency grade-ci-place grade-gating grade-slvt
CI_SPARE_STEPS := r22-ci-place r25-bench-ci r23-slow-reset-test r24-stale-reset-test r25-stale-reset r25-reset-end-test

# ci_lane STEPS
define ci_lane
passed=0; failed=0; for step in $(1); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

ci:
	@mkdir -p $(BUILD)
	@( $(call ci_lane,$(CI_GRADE20_STEPS)) ) > $(BUILD)/ci_grade20.log 2>&1 & grade20=$$!; \
	  ( $(call ci_lane,$(CI_GRADE_STEPS)) ) > $(BUILD)/ci_grade.log 2>&1 & grade=$$!; \
	  ( $(call ci_lane,$(CI_SPARE_STEPS)) ) > $(BUILD)/ci_spare.log 2>&1 & spare=$$!; \
	  ( $(call ci_lane,$(CI_STEPS)) ); status=$$?; wait $$grade || status=1; wait $$grade20 || status=1; \
	  wait $$spare || status=1; \
	  echo "=== release 2.1 lane"; cat $(BUILD)/ci_grade.log; \
	  echo "=== release 2.0 lane"; cat $(BUILD)/ci_grade20.log; \
	  echo "=== releases 2.2 to 2.5 lane"; cat $(BUILD)/ci_spare.log; exit $$status

.PHONY: grade-bridge-proof
# The bridge proof on the grade's sources.
grade-bridge-proof: grade-sources
	$(MAKE) --no-print-directory -C tests/cases/bridge_proof prove wrong cover RTL=$(abspath $(GRADE_SRC))/rtl \
	  BUILD=$(abspath $(GRADE))/bridge_proof
