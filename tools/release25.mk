# RELEASE 2.5 OF THE 1474.56 MHZ GRADE
# Release 2.2's layout with a metal-only fix of the register bridge that supersedes release
# 2.4's. The grade's rules of grade.mk take release 2.1's sources with release 2.3's, 2.4's and
# 2.5's patches on top, and sign-off configuration dpd_lse_1475_r25. Its build folder is
# build/grade25.
R25_MAKE = $(MAKE) --no-print-directory GRADE=$(BUILD)/grade25 GRADE_DIR=grade25 GRADE_LEVEL=dpd_lse_1475_r25 \
  GRADE_PATCHES="grade21/rtl.patch grade23/rtl.patch grade24/rtl.patch grade25/rtl.patch grade23/tb.patch grade24/tb.patch $(wildcard grade25/tb.patch)" \
  GRADE_CLONES=runs/clones_2.5.rst GRADE_PICTURE=doc/layout_2.5 GRADE_SDC=$(BUILD)/grade25/constraints/dpd_lse.sdc \
  GRADE_BUILT=r25-layout PLACE_EXTRA_INPUTS=flow/place_spares.tcl

.PHONY: r25-sources r25-synth r25-bench-ci r25-signoff-run r25-views r25-check-views-test r25-picture

r25-sources:
	$(R25_MAKE) grade-sources

# The patched RTL synthesized again, for the equivalence of the fixed layout.
r25-synth:
	$(R25_MAKE) grade-synth

r25-bench-ci: r25-sources r24-sources
	signoff run signoff/dpd_lse_1475_r25.toml --only design,bench --out $(BUILD)/grade25/signoff_ci

# The fixed layout comes from the ECO's stages on release 2.2's final database, not the flow.
# Release 2.4's sources give the fault that the bench must catch.
r25-signoff-run: r25-synth r25-sources r24-sources
	$(R25_MAKE) grade-signoff-run

# The views' power run starts the registers without a reset at random values, as the own
# power check does (eco25.mk), since four-state simulation leaves the handshake's unknown.
r25-views r25-check-views-test r25-picture: r25-sources
	$(R25_MAKE) $(patsubst r25-%,grade-%,$@) POWER_START="-initreg random:25"
