# METAL-ONLY ECO OF RELEASE 2.3
# The fix goes onto spare cells of release 2.2's final database as make rebuilds it. Each stage
# reads the one before and saves its own database or DEF in build/grade23/eco; the last writes
# release 2.3's final layout in build/grade23/dpd_lse.
R23 := $(BUILD)/grade23
R23_ECO := $(R23)/eco
R23_RUN := $(R23)/dpd_lse
R23_START := $(BUILD)/grade22/dpd_lse
R23_SDC := $(R23)/constraints/dpd_lse.sdc
R23_ORFS_RESULTS := $(R23)/orfs/results/asap7/dpd_lse/base
R23_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath grade22/flow/config.mk) \
  WORK_HOME=$(abspath $(R23)/orfs) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
  FLOORPLAN_SIZE=$(abspath $(R23_START)/floorplan.mk) DONT_USE_CELLS='$$(LAYOUT_DONT_USE)'

# The spare group that the fix takes, the nearest to the bridge's level register; the
# constraints patch names its first flop.
R23_GROUP := spare16

# The router may use these layers and their vias for the changed nets, which changes the masks
# of R23_LAYERS (the vias' enclosures reach M1); all others stay.
R23_BOTTOM_LAYER := M2
R23_TOP_LAYER := M3
R23_LAYERS := M1 V1 M2 V2 M3
R23_CROSSING := eco23/crossing.sdc

.PHONY: r23-constraints r23-edit r23-route r23-layout

# CONSTRAINTS
# The grade's constraints with the new synchronizer's first stage among the crossings.
r23-constraints: $(R23_SDC)

$(R23_SDC): grade/constraints/dpd_lse.sdc grade23/constraints.patch
	@mkdir -p $(dir $@)
	cp grade/constraints/dpd_lse.sdc $@.new
	patch --no-backup-if-mismatch $@.new < grade23/constraints.patch
	mv $@.new $@

# EDIT
r23-edit: $(R23_ECO)/edit.odb

$(R23_ECO)/edit.odb: $(R23_START)/final.gds eco23/edit.tcl eco23/edit_procs.tcl
	@mkdir -p $(R23_ECO)
	ECO_START=$(R23_START)/final.odb ECO_OUT=$@ ECO_DEF=$(R23_ECO)/edit.def ECO_NETS=$(R23_ECO)/nets.txt ECO_MOVES=$(R23_ECO)/moves.txt \
	  ECO_USED=$(R23_ECO)/used.txt ECO_GROUP=$(R23_GROUP) $(ECO_STAGE) eco23/edit.tcl > $(R23_ECO)/edit.log 2>&1 \
	  || { tail -20 $(R23_ECO)/edit.log; exit 1; }
	grep "eco edit" $(R23_ECO)/edit.log

# PRUNE, ROUTE, MERGE AND CHECK
# The shared stages of spare_eco.mk.
r23-route: $(R23_ECO)/merge.odb

$(R23_ECO)/merge.odb: $(R23_ECO)/edit.odb eco23/prune.tcl eco23/route.tcl eco23/merge.tcl eco23/check.tcl \
  eco23/shapes.tcl scripts/eco_violations.py
	$(call spare_eco_route,R23)

# FINAL VIEWS AND GDS
# Release 2.2's final step and GDS merge on the spliced layout, with the new crossings' bounds.
$(R23_RUN)/final.odb: $(R23_ECO)/merge.odb eco23/crossing.sdc flow/final.tcl
	$(call spare_eco_final,R23)

$(R23_RUN)/final.gds: $(R23_RUN)/final.odb
	$(call spare_eco_gds,R23)

r23-layout: $(R23_RUN)/final.gds $(R23_SDC)

# OWN CHECKS ON THE FIXED LAYOUT
# Release 2.2's own checks on the ECO's final layout and release 2.3's sources, in a build
# folder of their own; targets with no prerequisites on the flow's stages, so that nothing of
# release 2.2's build runs again. make r23-layout r23-synth r23-sources come first.
R23_CHECKS_BUILD := $(R23)/own
R23_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade23/design.json"))["files"]))')
R23_LAYOUT = BUILD=$(R23_CHECKS_BUILD) RUN=$(R23_RUN) LAYOUT_DEF=$(R23_RUN)/final.def LAYOUT_SPEF=$(R23_RUN)/final.spef \
  RTL_FILES="$(R23_RTL_FILES)" BENCH_FILES=$(R23)/src/tb/dpd_lse_tb.sv DESIGN_JSON=grade23/design.json \
  CONSTRAINTS=$(R23_SDC) FLOW_CONFIG=grade23/flow/config.mk \
  FLOW_SETTINGS="grade23/flow/config.mk grade22/flow/config.mk grade21/flow/config.mk flow/config.mk"
R23_OWN_CHECKS := r23-equivalence-final r23-equivalence-final-test r23-reset-x r23-reset-x-test r23-latency r23-slvt \
  r23-check-floorplan r23-scan-flush r23-scan-flush-test r23-power-ratio r23-power-ratio-test r23-spares \
  r23-slow-reset r22-slow-reset-fails r23-slow-reset-test r23-bridge-fails r22-bridge-fails
.PHONY: r23-own-checks $(R23_OWN_CHECKS)

r23-own-checks:
	@test -f $(R23_RUN)/final.gds || { echo "no fixed layout: make r23-layout first"; exit 1; }
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(R23_OWN_CHECKS)"

# The final netlist against release 2.3's RTL, with the fix's three flops named as synthesis
# names them.
R23_PROOF := $(R23_RUN)/eqcheck_final
R23_FLOPS := 3
R23_RENAME := -e 's/^\( *[A-Za-z0-9_]* \)$(R23_GROUP)_core_flop_1 /\1\\u_bridge.u_shown_sync.meta$$_DFF_P_ /' \
  -e 's/^\( *[A-Za-z0-9_]* \)$(R23_GROUP)_core_flop_2 /\1\\u_bridge.u_shown_sync.stable$$_DFF_P_ /' \
  -e 's/^\( *[A-Za-z0-9_]* \)$(R23_GROUP)_core_flop_3 /\1\\u_bridge.reset_shown$$_SDFFE_PP0P_ /'

r23-equivalence-final: RTL_FILES = $(R23_RTL_FILES)
r23-equivalence-final: BUILD = $(R23_CHECKS_BUILD)
r23-equivalence-final: RUN = $(R23_RUN)
r23-equivalence-final:
	$(call spare_eco_equivalence,R23)

r23-equivalence-final-test:
	$(call spare_eco_equivalence_test,R23)

r23-reset-x r23-reset-x-test:
	$(MAKE) --no-print-directory $(patsubst r23-%,%,$@) $(R23_LAYOUT)

r23-latency:
	BUILD_DIR=$(abspath $(R23_CHECKS_BUILD))/latency RTL_DIR=$(abspath $(R23))/src/rtl \
	  TB_FILE=$(abspath $(R23))/src/tb/dpd_lse_tb.sv scripts/measure_latency

r23-slvt:
	$(MAKE) --no-print-directory $(R23_LAYOUT) $(R23_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_slvt.py $(R23_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_gating.py $(R23_CHECKS_BUILD)/checks/dpd_lse.v

r23-check-floorplan:
	@mkdir -p $(R23_CHECKS_BUILD)
	CHECK_DEF=$(R23_RUN)/final.def $(CHECK_FLOORPLAN) > $(R23_CHECKS_BUILD)/check_floorplan.txt 2>&1 \
	  || { grep "FAIL\|Error" $(R23_CHECKS_BUILD)/check_floorplan.txt; exit 1; }
	grep "^ok\|chain\|check_floorplan" $(R23_CHECKS_BUILD)/check_floorplan.txt

r23-check-floorplan: RUN = $(R23_RUN)
r23-check-floorplan: FLOW_SETTINGS = grade23/flow/config.mk grade22/flow/config.mk grade21/flow/config.mk flow/config.mk

r23-scan-flush r23-scan-flush-test r23-power-ratio r23-power-ratio-test:
	$(MAKE) --no-print-directory $(patsubst r23-%,%,$@) $(R23_LAYOUT)

# The spares left after the fix, with those it took.
r23-spares:
	$(CHECK_SPARES) --def $(R23_RUN)/final.def --used $(R23_ECO)/used.txt
