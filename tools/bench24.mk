# RELEASE 2.4 BENCH: CORE RESETS THAT THE FABRIC HAS NOT SAMPLED
# Run core_reset_stale of release 2.4's bench patch. Release 2.4's sources are release 2.3's with
# grade24/rtl.patch and grade24/tb.patch, in build/grade24_bench/src, and the must-fail case runs the
# patched bench on release 2.3's RTL. The patch adds tb/powerup_copy.sv, which sets the power-up state
# that the run's first case needs and which only this run compiles, since the design's bench must not
# reach inside the design.
R24_BENCH := $(BUILD)/grade24_bench
R24_FROM := $(BUILD)/grade23/src
R24_RTL_PATCH ?= grade24/rtl.patch
R24_TB_PATCH := grade24/tb.patch
R24_STALE_RUN := +test=core_reset_stale +seed=14 +period_ns=$(R23_PERIOD_NS)
R24_LIST_RUN := +test=core_reset +seed=7 +slow_resets +stale_resets +period_ns=$(R23_PERIOD_NS)
R24_POWERUP_MISSES := "power-up: CORE_RESET_SEEN late" "power-up: irq late" "power-up: CORE_RESET_SEEN not set"
R24_CUT_MISSES := "core reset B .*: CORE_RESET_SEEN late" "core reset B .*: irq late" "core reset B .*: CORE_RESET_SEEN not set"
R24_MEASURE_CLOCKS := 64.5:0.3719 3.68639:0.3719 1:0.3719 1:0.45 1:0.6 1:0.8 0.125:0.3719 0.125:0.40 0.125:0.43

.PHONY: r24-bench-sources r23-stale-sources r24-stale-reset r23-stale-reset-fails r24-stale-reset-test r24-stale-measure

# SOURCES
# copy_from FOLDER,PATCHES
define copy_from
	rm -rf $(1) && mkdir -p $(dir $(1)) && cp -r $(R24_FROM) $(1) && rm -f $(1)/done
	for patch in $(2); do patch -s -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
endef

r24-bench-sources: r23-sources
	@test -f $(R24_TB_PATCH) || { echo "release 2.4's bench patch $(R24_TB_PATCH) is missing"; exit 1; }
	$(call copy_from,$(R24_BENCH)/src,$(R24_RTL_PATCH) $(R24_TB_PATCH))

r23-stale-sources: r23-sources
	$(call copy_from,$(R24_BENCH)/r23_src,$(R24_TB_PATCH))

# RUNS
# stale_sim SOURCES,FOLDER,PLUSARGS
define stale_sim
	mkdir -p $(2) && $(POPPY) sim --top dpd_lse_tb -nospecify --threads $(THREADS) \
	  $(1)/tb/dpd_lse_tb.sv $(1)/tb/powerup_copy.sv $(1)/rtl/*.v $(MACRO_MODELS) $(CELL_MODELS) $(3) > $(2)/run.log 2>&1 ; \
	  status=$$? ; grep "^ERROR" $(2)/run.log | head -6 ; grep "^core_reset_stale\|^[0-9]* checks\|^BENCH" $(2)/run.log ; \
	  grep -q "^BENCH PASS" $(2)/run.log && ! grep -q "^BENCH FAIL" $(2)/run.log && [ $$status -eq 0 ]
endef

# The run must fail on each of its checks in both cases (CORE_RESET_SEEN within its bound after the
# fabric reset, irq within the bound, CORE_RESET_SEEN once the level falls), not on a build error or
# another check alone. Run 7 of the bench list, with the fabric-reset case alone, must fail on it too.
# stale_must_fail SOURCES,FOLDER
define stale_must_fail
	if ( $(call stale_sim,$(1),$(2),$(R24_STALE_RUN)) ) > $(2).txt 2>&1; then \
	  echo "core_reset_stale passed on $(1)"; exit 1; fi ; \
	if ! grep -q "^BENCH FAIL" $(2)/run.log; then echo "core_reset_stale did not reach its checks on $(1)"; head -6 $(2).txt; exit 1; fi ; \
	for miss in $(R24_POWERUP_MISSES) $(R24_CUT_MISSES); do \
	  if ! grep -q "^ERROR.*$$miss" $(2)/run.log; then echo "core_reset_stale failed on $(1) without '$$miss'"; head -6 $(2).txt; exit 1; fi ; \
	  grep -m 1 "$$miss" $(2)/run.log ; \
	done ; \
	grep "^core_reset_stale:\|^[0-9]* checks" $(2)/run.log ; \
	if ( $(call stale_sim,$(1),$(2)_list,$(R24_LIST_RUN)) ) > $(2)_list.txt 2>&1; then \
	  echo "run 7 of the bench list passed on $(1)"; exit 1; fi ; \
	for miss in $(R24_CUT_MISSES); do \
	  if ! grep -q "^ERROR.*$$miss" $(2)_list/run.log; then echo "run 7 failed on $(1) without '$$miss'"; head -6 $(2)_list.txt; exit 1; fi ; \
	done ; \
	grep "^[0-9]* checks" $(2)_list/run.log
endef

r24-stale-reset: r24-bench-sources
	@$(call stale_sim,$(R24_BENCH)/src,$(R24_BENCH)/stale_reset,$(R24_STALE_RUN))
	@$(call stale_sim,$(R24_BENCH)/src,$(R24_BENCH)/stale_reset_list,$(R24_LIST_RUN))

r23-stale-reset-fails: r23-stale-sources
	@$(call stale_must_fail,$(R24_BENCH)/r23_src,$(R24_BENCH)/stale_reset_r23)
	@echo "r23-stale-reset-fails: core_reset_stale fails on release 2.3's RTL in both cases as it should"

# DAMAGED COPIES
# The undamaged run must pass and the must-fail case hold first. A bench case damages the patched
# bench and a copy case the power-up file, and the must-fail case on release 2.3's RTL must then fail.
# An RTL case damages release 2.4's reg_bridge.v, and the run must fail with each message that the
# case names in its lines "# expect: TEXT".
r24-stale-reset-test: r24-stale-reset r23-stale-reset-fails
	@for case in tests/cases/stale_reset/bench_*.sed tests/cases/stale_reset/copy_*.sed; do \
	  name=$$(basename $$case .sed) ; folder=$(R24_BENCH)/$$name ; \
	  case $$name in bench_*) file=tb/dpd_lse_tb.sv ;; *) file=tb/powerup_copy.sv ;; esac ; \
	  rm -rf $$folder ; cp -r $(R24_BENCH)/r23_src $$folder ; \
	  sed -f $$case $(R24_BENCH)/r23_src/$$file > $$folder/$$file ; \
	  if cmp -s $(R24_BENCH)/r23_src/$$file $$folder/$$file; then echo "$$case changes nothing"; exit 1; fi ; \
	  if ( $(call stale_must_fail,$$folder,$$folder/run) ) > $$folder/check.txt 2>&1; then \
	    echo "$$name: the must-fail case passed a bench without its check"; exit 1; fi ; \
	  echo "$$name: the must-fail case fails as it should" ; grep "passed on\|without" $$folder/check.txt ; \
	done
	@for case in tests/cases/stale_reset/rtl_*.sed; do \
	  name=$$(basename $$case .sed) ; folder=$(R24_BENCH)/$$name ; \
	  rm -rf $$folder ; cp -r $(R24_BENCH)/src $$folder ; \
	  sed -f $$case $(R24_BENCH)/src/rtl/reg_bridge.v > $$folder/rtl/reg_bridge.v ; \
	  if cmp -s $(R24_BENCH)/src/rtl/reg_bridge.v $$folder/rtl/reg_bridge.v; then echo "$$case changes nothing"; exit 1; fi ; \
	  if ! grep -q "^# expect: " $$case; then echo "$$case names no message"; exit 1; fi ; \
	  if ( $(call stale_sim,$$folder,$$folder/run,$(R24_STALE_RUN)) ) > $$folder/check.txt 2>&1; then \
	    echo "$$name: core_reset_stale passed a damaged RTL"; exit 1; fi ; \
	  if ! grep -q "^BENCH FAIL" $$folder/run/run.log; then echo "$$name: the run did not reach its checks"; cat $$folder/check.txt; exit 1; fi ; \
	  sed -n "s/^# expect: //p" $$case | while read -r miss; do \
	    if ! grep -q "^ERROR.*$$miss" $$folder/run/run.log; then echo "$$name: the run failed without '$$miss'"; exit 1; fi ; \
	    grep -m 1 "^ERROR.*$$miss" $$folder/run/run.log ; \
	  done || exit 1 ; \
	  echo "$$name: core_reset_stale fails as it should" ; grep "^core_reset_stale:" $$folder/check.txt ; \
	done

# MEASUREMENTS
# When CORE_IN_RESET falls and when CORE_RESET_SEEN is set after a fabric reset, on release 2.4's RTL,
# at clk_fab periods of RATIO clk_core periods and a first clk_fab edge at PHASE ns (RATIO:PHASE).
r24-stale-measure: r24-bench-sources
	@mkdir -p $(R24_BENCH)/measure
	@for clocks in $(R24_MEASURE_CLOCKS); do \
	  ratio=$${clocks%%:*} ; phase=$${clocks##*:} ; folder=$(R24_BENCH)/measure/$$ratio-$$phase ; \
	  ( $(call stale_sim,$(R24_BENCH)/src,$$folder,$(R24_STALE_RUN) +stale_measure +fab_ratio=$$ratio +fab_phase_ns=$$phase) ) \
	    > $$folder.txt 2>&1 || { cat $$folder.txt; exit 1; } ; \
	  grep "^core_reset_stale measure" $$folder/run.log ; \
	done
