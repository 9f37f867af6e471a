# RELEASE 2.3 OF THE 1474.56 MHZ GRADE
# Release 2.2's layout with a metal-only fix of the register bridge. The grade's rules of
# grade.mk take release 2.1's sources with grade23's patch on top, and sign-off configuration
# dpd_lse_1475_r23. Its build folder is build/grade23.
R23_MAKE = $(MAKE) --no-print-directory GRADE=$(BUILD)/grade23 GRADE_DIR=grade23 GRADE_LEVEL=dpd_lse_1475_r23 \
  GRADE_PATCHES="grade21/rtl.patch grade23/rtl.patch grade23/tb.patch" GRADE_CLONES=runs/clones_2.3.rst \
  GRADE_PICTURE=doc/layout_2.3 GRADE_SDC=$(BUILD)/grade23/constraints/dpd_lse.sdc GRADE_BUILT=r23-layout \
  PLACE_EXTRA_INPUTS=flow/place_spares.tcl

.PHONY: r23-sources r23-synth r23-bench-ci r23-signoff-run r23-views r23-check-views-test r23-picture \
  r23-bridge-proof r22-bridge-fails

r23-sources:
	$(R23_MAKE) grade-sources

# The patched RTL synthesized again, for the equivalence of the fixed layout.
r23-synth:
	$(R23_MAKE) grade-synth

r23-bench-ci: r23-sources
	signoff run signoff/dpd_lse_1475_r23.toml --only design,bench --out $(BUILD)/grade23/signoff_ci

# The fixed layout comes from the ECO's stages on release 2.2's final database, not the flow.
r23-signoff-run: r23-synth r23-sources
	$(R23_MAKE) grade-signoff-run

r23-views r23-check-views-test r23-picture: r23-sources
	$(R23_MAKE) $(patsubst r23-%,grade-%,$@)

# The bridge proof on release 2.3's sources, with the check that every core reset reaches
# the fabric and that check's own wrong changes.
r23-bridge-proof:
	$(R23_MAKE) grade-bridge-proof RESET_SEEN=1

# Release 2.2's bridge fails that check.
r22-bridge-fails:
	$(R22_MAKE) grade-sources
	$(MAKE) --no-print-directory -C tests/cases/bridge_proof reset-unseen RTL=$(abspath $(BUILD))/grade22/src/rtl \
	  BUILD=$(abspath $(BUILD))/grade22/bridge_proof
