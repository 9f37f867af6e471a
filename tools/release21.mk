# RELEASE 2.1 OF THE 1474.56 MHZ GRADE
# The grade's rules of grade.mk, run with release 2.1's folders: release 1.1's sources with the
# modules in grade21/rtl, the grade's constraints, grade21's flow settings and outline, and
# sign-off configuration dpd_lse_1475_r21. Its build folder is build/grade21.
R21_MAKE = $(MAKE) --no-print-directory GRADE=$(BUILD)/grade21 GRADE_DIR=grade21 GRADE_LEVEL=dpd_lse_1475_r21 \
  GRADE_CLONES=runs/clones_2.1.rst GRADE_PICTURE=doc/layout_2.1

R21_STEPS := sources layout bench-ci signoff-run own-checks latency views check-views-test picture \
  $(GRADE_STAGES)
R21_SHARED := fab-status fab-status-test basis-round basis-round-test abort-flush abort-flush-test grade-bridge-proof
.PHONY: $(addprefix r21-,$(R21_STEPS) $(R21_SHARED))

$(addprefix r21-,$(R21_STEPS)):
	$(R21_MAKE) $(patsubst r21-%,grade-%,$@)

# Benches and proofs that read the grade's sources, on release 2.1's.
$(addprefix r21-,$(R21_SHARED)):
	$(R21_MAKE) $(patsubst r21-%,%,$@)
