# RELEASE 2.4 OF THE 1474.56 MHZ GRADE
# Release 2.2's layout with a metal-only fix of the register bridge that supersedes release
# 2.3's. The grade's rules of grade.mk take release 2.1's sources with release 2.3's and 2.4's
# patches on top, and sign-off configuration dpd_lse_1475_r24. Its build folder is build/grade24.
R24_MAKE = $(MAKE) --no-print-directory GRADE=$(BUILD)/grade24 GRADE_DIR=grade24 GRADE_LEVEL=dpd_lse_1475_r24 \
  GRADE_PATCHES="grade21/rtl.patch grade23/rtl.patch grade24/rtl.patch grade23/tb.patch $(wildcard grade24/tb.patch)" \
  GRADE_CLONES=runs/clones_2.4.rst GRADE_PICTURE=doc/layout_2.4 GRADE_SDC=$(BUILD)/grade24/constraints/dpd_lse.sdc \
  GRADE_BUILT=r24-layout PLACE_EXTRA_INPUTS=flow/place_spares.tcl

.PHONY: r24-sources r24-synth r24-bench-ci r24-signoff-run r24-views r24-check-views-test r24-picture

r24-sources:
	$(R24_MAKE) grade-sources

# The patched RTL synthesized again, for the equivalence of the fixed layout.
r24-synth:
	$(R24_MAKE) grade-synth

r24-bench-ci: r24-sources r23-sources
	signoff run signoff/dpd_lse_1475_r24.toml --only design,bench --out $(BUILD)/grade24/signoff_ci

# The fixed layout comes from the ECO's stages on release 2.2's final database, not the flow.
# Release 2.3's sources give the fault that the bench must catch.
r24-signoff-run: r24-synth r24-sources r23-sources
	$(R24_MAKE) grade-signoff-run

r24-views r24-check-views-test r24-picture: r24-sources
	$(R24_MAKE) $(patsubst r24-%,grade-%,$@)
