# RELEASE 2.5 BENCH: THE END OF CORE_IN_RESET
# Run core_reset_end of release 2.5's bench patch on release 2.5's sources, and the same bench on release
# 2.4's RTL, where it must fail. Run 7 of the bench list carries a short form of it (+reset_end).
R25_BENCH := $(BUILD)/grade25_bench
R25_SRC := $(BUILD)/grade25/src
R25_R24_SRC := $(R25_BENCH)/r24_src
R25_END_RUN := +test=core_reset_end +seed=15 +period_ns=$(R23_PERIOD_NS)
R25_LIST_RUN = $(shell python3 -c 'import json; print(json.load(open("grade25/design.json"))["bench"]["plusargs"][6])') \
  +period_ns=$(R23_PERIOD_NS)
R25_END_MISS := CORE_IN_RESET ended late

# Settings as RATIO:EDGES:PLACEMENTS, RATIO as the summary prints clk_fab over clk_core.
R25_END_SETTINGS := $(foreach ratio,3.6864 0.1250 1.0000 7.0000 64.5000,$(foreach edges,1 2 5 40,$(ratio):$(edges):12))
R25_SHORT_SETTINGS := 3.6864:1:4 3.6864:40:2 64.5000:1:3 0.1250:5:2

.PHONY: r24-end-sources r25-reset-end r24-reset-end-fails r25-stale-reset r25-reset-end-test r25-reset-end-long

# SOURCES
# Release 2.5's bench and constraints with release 2.4's RTL.
r24-end-sources: r25-sources r24-sources
	rm -rf $(R25_R24_SRC) && mkdir -p $(R25_BENCH) && cp -r $(R25_SRC) $(R25_R24_SRC) && rm -f $(R25_R24_SRC)/done
	rm -rf $(R25_R24_SRC)/rtl && cp -r $(BUILD)/grade24/src/rtl $(R25_R24_SRC)/rtl

# RUNS
# The design's bench alone, as sign-off compiles it.
# end_sim SOURCES,FOLDER,PLUSARGS
define end_sim
	mkdir -p $(2) && $(POPPY) sim --top dpd_lse_tb -nospecify --threads $(THREADS) \
	  $(1)/tb/dpd_lse_tb.sv $(1)/rtl/*.v $(MACRO_MODELS) $(CELL_MODELS) $(3) > $(2)/run.log 2>&1 ; \
	  status=$$? ; grep "^ERROR" $(2)/run.log | head -6 ; grep "^core_reset_end:\|^[0-9]* checks\|^BENCH" $(2)/run.log ; \
	  grep -q "^BENCH PASS" $(2)/run.log && ! grep -q "^BENCH FAIL" $(2)/run.log && [ $$status -eq 0 ]
endef

# Every setting must have printed its line, with each of its three checks made at every placement and at
# least one late fall, so that a run which skips a setting or a check does not count as failing.
# end_all_late LOG,SETTINGS
define end_all_late
	for setting in $(2); do \
	  ratio=$${setting%%:*} ; rest=$${setting#*:} ; edges=$${rest%%:*} ; placements=$${rest#*:} ; \
	  line=$$(grep "^core_reset_end: .*($$ratio times clk_core), $$edges-edge core resets at $$placements placements:" $(1)) ; \
	  if [ $$(printf '%s\n' "$$line" | grep -c .) -ne 1 ]; then echo "no single line for $$edges-edge core resets at $$ratio times clk_core"; exit 1; fi ; \
	  if ! printf '%s\n' "$$line" | grep -q ", [1-9][0-9]* late (checks: level high $$placements, CORE_RESET_SEEN $$placements, bound $$placements)$$"; then \
	    echo "not late or not fully checked: $$line"; exit 1; fi ; \
	done
endef

# The run must fail on the level's end at every setting, not on a build error or another check, and so must
# run 7 of the bench list.
# end_must_fail SOURCES,FOLDER
define end_must_fail
	if ( $(call end_sim,$(1),$(2),$(R25_END_RUN)) ) > $(2).txt 2>&1; then echo "core_reset_end passed on $(1)"; exit 1; fi ; \
	if ! grep -q "^BENCH FAIL" $(2)/run.log; then echo "core_reset_end did not reach its checks on $(1)"; head -6 $(2).txt; exit 1; fi ; \
	if ! grep -q "^ERROR.*$(R25_END_MISS)" $(2)/run.log; then echo "core_reset_end failed on $(1) without '$(R25_END_MISS)'"; head -6 $(2).txt; exit 1; fi ; \
	grep -m 1 "^ERROR.*$(R25_END_MISS)" $(2)/run.log ; \
	$(call end_all_late,$(2)/run.log,$(R25_END_SETTINGS)) ; \
	grep "^core_reset_end:\|^[0-9]* checks" $(2)/run.log | head -4 ; \
	if ( $(call end_sim,$(1),$(2)_list,$(R25_LIST_RUN)) ) > $(2)_list.txt 2>&1; then echo "run 7 of the bench list passed on $(1)"; exit 1; fi ; \
	if ! grep -q "^ERROR.*$(R25_END_MISS)" $(2)_list/run.log; then echo "run 7 failed on $(1) without '$(R25_END_MISS)'"; head -6 $(2)_list.txt; exit 1; fi ; \
	$(call end_all_late,$(2)_list/run.log,$(R25_SHORT_SETTINGS)) ; \
	grep "^core_reset_end:\|^[0-9]* checks" $(2)_list/run.log
endef

r25-reset-end: r25-sources
	@$(call end_sim,$(R25_SRC),$(R25_BENCH)/reset_end,$(R25_END_RUN))

r24-reset-end-fails: r24-end-sources
	@$(call end_must_fail,$(R25_R24_SRC),$(R25_BENCH)/reset_end_r24)
	@echo "r24-reset-end-fails: core_reset_end and run 7 fail on release 2.4's RTL as they should"

# LISTED MISS
# core_reset_end with core resets of 40 to 300 edges and clk_fab 12 to 64.5 times slower, where
# release 2.5's bound on the level's end lies above release 2.3's figure. It fails on release
# 2.5's RTL and is listed as a miss; it runs on demand, outside make ci and the release.
R25_LONG := $(R25_BENCH)/long_src
r25-reset-end-long: r25-sources
	@rm -rf $(R25_LONG) && mkdir -p $(R25_BENCH) && cp -r $(R25_SRC) $(R25_LONG) && rm -f $(R25_LONG)/done
	@sed -f tests/cases/reset_end/long_core_resets.sed $(R25_SRC)/tb/dpd_lse_tb.sv > $(R25_LONG)/tb/dpd_lse_tb.sv
	@if cmp -s $(R25_SRC)/tb/dpd_lse_tb.sv $(R25_LONG)/tb/dpd_lse_tb.sv; then echo "long_core_resets.sed changes nothing"; exit 1; fi
	@$(call end_sim,$(R25_LONG),$(R25_BENCH)/reset_end_long,$(R25_END_RUN))

# Release 2.4's runs, with the power-up copy compiled in for core_reset_stale.
r25-stale-reset: r25-sources
	@$(call stale_sim,$(R25_SRC),$(R25_BENCH)/stale_reset,$(R24_STALE_RUN))
	@$(call end_sim,$(R25_SRC),$(R25_BENCH)/list_run,$(R25_LIST_RUN))

# DAMAGED COPIES
# An RTL case damages release 2.5's reg_bridge.v, and the run must fail with each message that the case
# names in its lines "# expect: TEXT".
# end_rtl_case CASE,FOLDER,BENCH
define end_rtl_case
	rm -rf $(2) && cp -r $(R25_SRC) $(2) && rm -f $(2)/done && cp $(3) $(2)/tb/dpd_lse_tb.sv ; \
	sed -f $(1) $(R25_SRC)/rtl/reg_bridge.v > $(2)/rtl/reg_bridge.v ; \
	if cmp -s $(R25_SRC)/rtl/reg_bridge.v $(2)/rtl/reg_bridge.v; then echo "$(1) changes nothing"; exit 1; fi ; \
	if ! grep -q "^# expect: " $(1); then echo "$(1) names no message"; exit 1; fi ; \
	if ( $(call end_sim,$(2),$(2)/run,$(R25_END_RUN)) ) > $(2)/check.txt 2>&1; then \
	  echo "$(1): core_reset_end passed a damaged RTL"; exit 1; fi ; \
	if ! grep -q "^BENCH FAIL" $(2)/run/run.log; then echo "$(1): the run did not reach its checks"; cat $(2)/check.txt; exit 1; fi ; \
	sed -n "s/^# expect: //p" $(1) | while read -r miss; do \
	  if ! grep -q "^ERROR.*$$miss" $(2)/run/run.log; then echo "$(1): the run failed without '$$miss'"; exit 1; fi ; \
	  grep -m 1 "^ERROR.*$$miss" $(2)/run/run.log ; \
	done
endef

# A bench case damages the bench. The must-fail case on release 2.4's RTL must then fail, or else one of
# the RTL cases must no longer fail as it should, since release 2.4's level is seen high and sets
# CORE_RESET_SEEN and so cannot show that those checks work.
r25-reset-end-test: r25-reset-end r24-reset-end-fails
	@for case in tests/cases/reset_end/rtl_*.sed; do \
	  name=$$(basename $$case .sed) ; \
	  ( $(call end_rtl_case,$$case,$(R25_BENCH)/$$name,$(R25_SRC)/tb/dpd_lse_tb.sv) ) || exit 1 ; \
	  echo "$$name: core_reset_end fails as it should" ; \
	done
	@for case in tests/cases/reset_end/bench_*.sed; do \
	  name=$$(basename $$case .sed) ; folder=$(R25_BENCH)/$$name ; \
	  rm -rf $$folder ; cp -r $(R25_R24_SRC) $$folder ; \
	  sed -f $$case $(R25_R24_SRC)/tb/dpd_lse_tb.sv > $$folder/tb/dpd_lse_tb.sv ; \
	  if cmp -s $(R25_R24_SRC)/tb/dpd_lse_tb.sv $$folder/tb/dpd_lse_tb.sv; then echo "$$case changes nothing"; exit 1; fi ; \
	  if ! ( $(call end_must_fail,$$folder,$$folder/run) ) > $$folder/check.txt 2>&1; then \
	    if grep -q "did not reach its checks" $$folder/check.txt; then echo "$$name: the damaged bench did not run"; exit 1; fi ; \
	    echo "$$name: the must-fail case on release 2.4's RTL fails as it should" ; \
	    grep "passed on\|without\|no single\|not late" $$folder/check.txt | head -2 ; continue ; fi ; \
	  caught=0 ; \
	  for rtl in tests/cases/reset_end/rtl_*.sed; do \
	    if ! ( $(call end_rtl_case,$$rtl,$$folder/$$(basename $$rtl .sed),$$folder/tb/dpd_lse_tb.sv) ) > $$folder/$$(basename $$rtl .sed).txt 2>&1; then \
	      echo "$$name: $$(basename $$rtl .sed) no longer fails as it should" ; \
	      grep "passed a damaged\|without" $$folder/$$(basename $$rtl .sed).txt | head -2 ; caught=1 ; fi ; \
	  done ; \
	  if [ $$caught -eq 0 ]; then echo "$$name: the damaged bench still fails release 2.4's RTL and every RTL case"; exit 1; fi ; \
	done
