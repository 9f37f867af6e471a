# RELEASE 2.3 BENCH: CORE RESETS AT A SLOW CLK_FAB
# Run core_reset_slow of release 2.3's bench patch. Release 2.3's sources are release 2.2's with
# grade23/rtl.patch and grade23/tb.patch, in build/grade23_bench/src, and the must-fail case runs
# the patched bench on release 2.2's RTL.
R23_BENCH := $(BUILD)/grade23_bench
R23_RTL_PATCH ?= grade23/rtl.patch
R23_TB_PATCH := grade23/tb.patch
R23_FROM := $(BUILD)/grade22/src
R23_PERIOD_NS := 0.67817
R23_SLOW_RUN := +test=core_reset_slow +seed=13 +period_ns=$(R23_PERIOD_NS)
R23_SLOW_MISS := CORE_RESET_SEEN not set
R23_SLOW_LATE := CORE_RESET_SEEN late
R23_SLOW_CUT := no CORE_RESET_SEEN after the fabric reset
R23_SLOW_SHORT := expected one stretch of at least 2 cycles

.PHONY: r23-bench-sources r22-bench-sources r23-slow-reset r22-slow-reset-fails r23-slow-reset-test

# SOURCES
# copy_patched FOLDER,PATCHES
define copy_patched
	rm -rf $(1) && mkdir -p $(dir $(1)) && cp -r $(R23_FROM) $(1) && rm -f $(1)/done
	for patch in $(2); do patch -s -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
endef

r23-bench-sources: r22-sources
	@test -f $(R23_RTL_PATCH) || { echo "release 2.3's RTL patch $(R23_RTL_PATCH) is missing"; exit 1; }
	$(call copy_patched,$(R23_BENCH)/src,$(R23_RTL_PATCH) $(R23_TB_PATCH))

r22-bench-sources: r22-sources
	$(call copy_patched,$(R23_BENCH)/r22_src,$(R23_TB_PATCH))

# RUNS
# slow_reset_sim SOURCES,FOLDER
define slow_reset_sim
	mkdir -p $(2) && $(POPPY) sim --top dpd_lse_tb -nospecify --threads $(THREADS) \
	  $(1)/tb/dpd_lse_tb.sv $(1)/rtl/*.v $(MACRO_MODELS) $(CELL_MODELS) $(R23_SLOW_RUN) > $(2)/run.log 2>&1 ; \
	  status=$$? ; grep "^ERROR" $(2)/run.log | head -4 ; grep "^core_reset_slow:\|^BENCH" $(2)/run.log ; \
	  grep -q "^BENCH PASS" $(2)/run.log && ! grep -q "^BENCH FAIL" $(2)/run.log && [ $$status -eq 0 ]
endef

# The run must fail on each of its own checks of release 2.3's rule (CORE_RESET_SEEN at all, within its
# bound, after a fabric reset, and the level's 2-cycle minimum), not on a build error or another check alone.
# slow_reset_must_fail SOURCES,FOLDER
define slow_reset_must_fail
	if ( $(call slow_reset_sim,$(1),$(2)) ) > $(2).txt 2>&1; then \
	  echo "core_reset_slow passed on $(1)"; exit 1; fi ; \
	if ! grep -q "^BENCH FAIL" $(2)/run.log; then echo "core_reset_slow did not reach its checks on $(1)"; head -6 $(2).txt; exit 1; fi ; \
	for miss in "$(R23_SLOW_MISS)" "$(R23_SLOW_LATE)" "$(R23_SLOW_CUT)" "$(R23_SLOW_SHORT)"; do \
	  if ! grep -q "$$miss" $(2)/run.log; then echo "core_reset_slow failed on $(1) without '$$miss'"; head -6 $(2).txt; exit 1; fi ; \
	  grep -m 1 "$$miss" $(2)/run.log ; \
	done ; \
	grep "^core_reset_slow:\|^[0-9]* checks" $(2)/run.log
endef

r23-slow-reset: r23-bench-sources
	@$(call slow_reset_sim,$(R23_BENCH)/src,$(R23_BENCH)/slow_reset)

r22-slow-reset-fails: r22-bench-sources
	@$(call slow_reset_must_fail,$(R23_BENCH)/r22_src,$(R23_BENCH)/slow_reset_r22)
	@echo "r22-slow-reset-fails: core_reset_slow fails on release 2.2's RTL as it should"

# DAMAGED COPIES
# The undamaged run must pass and the must-fail case hold first. A bench case then damages the
# patched bench, and the must-fail case on release 2.2's RTL must fail with it. An RTL case damages
# release 2.3's reg_bridge.v, and the run must fail on its checks.
r23-slow-reset-test: r23-slow-reset r22-slow-reset-fails
	@for case in tests/cases/slow_reset/bench_*.sed; do \
	  name=$$(basename $$case .sed) ; folder=$(R23_BENCH)/$$name ; \
	  rm -rf $$folder ; cp -r $(R23_BENCH)/r22_src $$folder ; \
	  sed -f $$case $(R23_BENCH)/r22_src/tb/dpd_lse_tb.sv > $$folder/tb/dpd_lse_tb.sv ; \
	  if cmp -s $(R23_BENCH)/r22_src/tb/dpd_lse_tb.sv $$folder/tb/dpd_lse_tb.sv; then echo "$$case changes nothing"; exit 1; fi ; \
	  if ( $(call slow_reset_must_fail,$$folder,$$folder/run) ) > $$folder/check.txt 2>&1; then \
	    echo "$$name: the must-fail case passed a bench without its check"; exit 1; fi ; \
	  echo "$$name: the must-fail case fails as it should" ; grep "^core_reset_slow passed\|without" $$folder/check.txt ; \
	done
	@for case in tests/cases/slow_reset/rtl_*.sed; do \
	  name=$$(basename $$case .sed) ; folder=$(R23_BENCH)/$$name ; \
	  rm -rf $$folder ; cp -r $(R23_BENCH)/src $$folder ; \
	  sed -f $$case $(R23_BENCH)/src/rtl/reg_bridge.v > $$folder/rtl/reg_bridge.v ; \
	  if cmp -s $(R23_BENCH)/src/rtl/reg_bridge.v $$folder/rtl/reg_bridge.v; then echo "$$case changes nothing"; exit 1; fi ; \
	  if ( $(call slow_reset_sim,$$folder,$$folder/run) ) > $$folder/check.txt 2>&1; then \
	    echo "$$name: core_reset_slow passed a damaged RTL"; exit 1; fi ; \
	  if ! grep -q "^BENCH FAIL" $$folder/run/run.log; then echo "$$name: the run did not reach its checks"; cat $$folder/check.txt; exit 1; fi ; \
	  echo "$$name: core_reset_slow fails as it should" ; head -2 $$folder/check.txt ; grep "^core_reset_slow:" $$folder/check.txt ; \
	done
