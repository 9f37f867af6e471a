# RELEASE 2.2 OF THE 1474.56 MHZ GRADE
# The grade's rules of grade.mk, run with release 2.2's folders: release 2.1's sources, its
# constraints and flow settings with the spare cells' hook, and sign-off configuration
# dpd_lse_1475_r22. Its build folder is build/grade22.
R22_MAKE = $(MAKE) --no-print-directory GRADE=$(BUILD)/grade22 GRADE_DIR=grade22 GRADE_LEVEL=dpd_lse_1475_r22 \
  GRADE_PATCHES=grade21/rtl.patch GRADE_CLONES=runs/clones_2.2.rst GRADE_PICTURE=doc/layout_2.2 \
  PLACE_EXTRA_INPUTS=flow/place_spares.tcl

R22_STEPS := sources layout bench-ci signoff-run own-checks latency views check-views-test picture \
  $(GRADE_STAGES)
.PHONY: $(addprefix r22-,$(R22_STEPS))

$(addprefix r22-,$(R22_STEPS)):
	$(R22_MAKE) $(patsubst r22-%,grade-%,$@)
