# RELEASE 2.2 OF THE 1474.56 MHZ GRADE
# The grade's rules of grade.mk, run with release 2.2's folders: release 2.1's sources, its
# constraints and flow settings with the spare cells' hook, and sign-off configuration
# dpd_lse_1475_r22. Its build folder is build/grade22.
R22 = $(BUILD)/grade22
R22_MAKE = $(MAKE) --no-print-directory GRADE=$(R22) GRADE_DIR=grade22 GRADE_LEVEL=dpd_lse_1475_r22 \
  GRADE_PATCHES=grade21/rtl.patch GRADE_CLONES=runs/clones_2.2.rst GRADE_PICTURE=doc/layout_2.2 \
  PLACE_EXTRA_INPUTS=flow/place_spares.tcl

R22_STEPS := sources layout bench-ci signoff-run latency views check-views-test picture $(GRADE_STAGES)
.PHONY: $(addprefix r22-,$(R22_STEPS)) r22-own-checks r22-spares r22-spares-test r22-spare-power

$(addprefix r22-,$(R22_STEPS)):
	$(R22_MAKE) $(patsubst r22-%,grade-%,$@)

r22-own-checks:
	$(R22_MAKE) grade-own-checks
	$(MAKE) --no-print-directory r22-spares r22-spares-test

# SPARE CELLS
# The spare plan of the specification: kinds and counts per group, 24 groups of which 4 have the
# clk_fab kinds, and a group of every kind within 35 um of each point of the rows, or of each
# clk_fab flop for the clk_fab kinds.
SPARE_PLAN := core_flop=3,core_gate=1,nand=2,nor=2,and=1,or=1,xor=1,inv=2,aoi21=1,oai21=1,aoi22=1,ao22=1,buf4=1,buf2=2,tie_low=1,tie_high=1
SPARE_FAB_PLAN := fab_flop=2,fab_gate=1
SPARE_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram*.lef \
  $(PLATFORM_DIR)/lef/fakeregfile*.lef)
CHECK_SPARES = python3 scripts/check_spares.py --lef $(SPARE_LEFS) --plan $(SPARE_PLAN) --groups 24 \
  --fab-plan $(SPARE_FAB_PLAN) --fab-groups 4 --reach 35

r22-spares: r22-layout
	$(CHECK_SPARES) --def $(R22)/dpd_lse/final.def

# Each damaged copy of the final layout must fail: a group gone, and a spare input cut from its tie.
r22-spares-test: r22-layout
	@mkdir -p $(R22)/spares_bad
	grep -v '^ *- spare12_' $(R22)/dpd_lse/final.def > $(R22)/spares_bad/no_group.def
	sed -e 's/ ( spare07_nand_2 B )//' $(R22)/dpd_lse/final.def > $(R22)/spares_bad/open_input.def
	@for damaged in no_group open_input; do \
	  if cmp -s $(R22)/dpd_lse/final.def $(R22)/spares_bad/$$damaged.def; then echo "$$damaged: the damage changed nothing"; exit 1; fi; \
	  if $(CHECK_SPARES) --def $(R22)/spares_bad/$$damaged.def > $(R22)/spares_bad/$$damaged.log 2>&1; then \
	    echo "check_spares passed the damaged layout $$damaged"; exit 1; fi; \
	  grep 'check_spares:' $(R22)/spares_bad/$$damaged.log | head -3; \
	done
	@echo "r22-spares-test: both damaged layouts fail as they should"

# The spares' power apart from the function's, from the signed-off run's power table.
r22-spare-power:
	$(CHECK_SPARES) --def $(R22)/dpd_lse/final.def \
	  --power $(BUILD)/signoff/dpd_lse_1475_r22/power/instances.tsv
