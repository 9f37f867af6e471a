# METAL-ONLY ECO OF RELEASE 2.4
# The fix goes onto spare cells of release 2.2's final database as make rebuilds it. Each stage
# reads the one before and saves its own database or DEF in build/grade24/eco; the last writes
# release 2.4's final layout in build/grade24/dpd_lse.
R24 := $(BUILD)/grade24
R24_ECO := $(R24)/eco
R24_RUN := $(R24)/dpd_lse
R24_START := $(BUILD)/grade22/dpd_lse
R24_SDC := $(R24)/constraints/dpd_lse.sdc
R24_ORFS_RESULTS := $(R24)/orfs/results/asap7/dpd_lse/base
R24_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath grade22/flow/config.mk) \
  WORK_HOME=$(abspath $(R24)/orfs) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
  FLOORPLAN_SIZE=$(abspath $(R24_START)/floorplan.mk) DONT_USE_CELLS='$$(LAYOUT_DONT_USE)'

# The spare groups that the fix takes: the clk_fab groups nearest the core's reset level and
# the fabric's copy of the bridge's level, whose flops the constraints name, and the group
# nearest the second.
R24_GROUPS := spare15 spare16 spare17

# The router may use these layers and their vias for the changed nets, which changes the masks
# of R24_LAYERS (the vias' enclosures reach M1); all others stay.
R24_BOTTOM_LAYER := M2
R24_TOP_LAYER := M3
R24_LAYERS := M1 V1 M2 V2 M3
R24_CROSSING := eco24/crossing.sdc

.PHONY: r24-constraints r24-edit r24-route r24-layout

# CONSTRAINTS
# The grade's constraints with the new synchronizers' first stages among the crossings.
r24-constraints: $(R24_SDC)

$(R24_SDC): grade/constraints/dpd_lse.sdc grade24/constraints.patch
	@mkdir -p $(dir $@)
	cp grade/constraints/dpd_lse.sdc $@.new
	patch --no-backup-if-mismatch $@.new < grade24/constraints.patch
	mv $@.new $@

# EDIT
r24-edit: $(R24_ECO)/edit.odb

$(R24_ECO)/edit.odb: $(R24_START)/final.gds eco24/edit.tcl eco23/edit_procs.tcl
	@mkdir -p $(R24_ECO)
	ECO_START=$(R24_START)/final.odb ECO_OUT=$@ ECO_DEF=$(R24_ECO)/edit.def ECO_NETS=$(R24_ECO)/nets.txt ECO_MOVES=$(R24_ECO)/moves.txt \
	  ECO_USED=$(R24_ECO)/used.txt ECO_GROUPS="$(R24_GROUPS)" $(ECO_STAGE) eco24/edit.tcl > $(R24_ECO)/edit.log 2>&1 \
	  || { tail -20 $(R24_ECO)/edit.log; exit 1; }
	grep "eco edit" $(R24_ECO)/edit.log

# PRUNE, ROUTE, MERGE AND CHECK
# The shared stages of spare_eco.mk, which run release 2.3's scripts.
r24-route: $(R24_ECO)/merge.odb

$(R24_ECO)/merge.odb: $(R24_ECO)/edit.odb eco23/prune.tcl eco23/route.tcl eco23/merge.tcl eco23/check.tcl \
  eco23/shapes.tcl scripts/eco_violations.py
	$(call spare_eco_route,R24)

# FINAL VIEWS AND GDS
# Release 2.2's final step and GDS merge on the spliced layout, with the new crossings' bounds.
$(R24_RUN)/final.odb: $(R24_ECO)/merge.odb eco24/crossing.sdc flow/final.tcl
	$(call spare_eco_final,R24)

$(R24_RUN)/final.gds: $(R24_RUN)/final.odb
	$(call spare_eco_gds,R24)

r24-layout: $(R24_RUN)/final.gds $(R24_SDC)


# OWN CHECKS ON THE FIXED LAYOUT
# Release 2.2's own checks on the ECO's final layout and release 2.4's sources, in a build
# folder of their own; targets with no prerequisites on the flow's stages, so that nothing of
# release 2.2's build runs again. make r24-layout r24-synth r24-sources come first.
R24_CHECKS_BUILD := $(R24)/own
R24_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade24/design.json"))["files"]))')
R24_LAYOUT = BUILD=$(R24_CHECKS_BUILD) RUN=$(R24_RUN) LAYOUT_DEF=$(R24_RUN)/final.def LAYOUT_SPEF=$(R24_RUN)/final.spef \
  RTL_FILES="$(R24_RTL_FILES)" BENCH_FILES=$(R24)/src/tb/dpd_lse_tb.sv DESIGN_JSON=grade24/design.json \
  CONSTRAINTS=$(R24_SDC) FLOW_CONFIG=grade24/flow/config.mk \
  FLOW_SETTINGS="grade24/flow/config.mk grade22/flow/config.mk grade21/flow/config.mk flow/config.mk"
R24_OWN_CHECKS := r24-equivalence-final r24-equivalence-final-test r24-reset-x r24-reset-x-test r24-latency r24-slvt \
  r24-check-floorplan r24-scan-flush r24-scan-flush-test r24-power-ratio r24-power-ratio-test r24-spares \
  r24-stale-reset r23-stale-reset-fails r24-stale-reset-test r24-bridge-proof r23-bridge-fails
.PHONY: r24-own-checks $(R24_OWN_CHECKS)

r24-own-checks:
	@test -f $(R24_RUN)/final.gds || { echo "no fixed layout: make r24-layout first"; exit 1; }
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(R24_OWN_CHECKS)"

# The final netlist against release 2.4's RTL, with the fix's eight flops named as synthesis
# names them.
R24_PROOF := $(R24_RUN)/eqcheck_final
R24_FLOPS := 8
R24_CORE_GROUP := $(word 1,$(R24_GROUPS))
R24_FAB_GROUP := $(word 2,$(R24_GROUPS))
# r24_name SPARE,REGISTER
r24_name = -e 's/^\( *[A-Za-z0-9_]* \)$(1) /\1\\u_bridge.$(2) /'
R24_RENAME := $(call r24_name,$(R24_CORE_GROUP)_core_flop_1,ask$$_SDFFE_PP0P_) \
  $(call r24_name,$(R24_CORE_GROUP)_core_flop_2,asked_once$$_SDFFE_PP0P_) \
  $(call r24_name,$(R24_CORE_GROUP)_core_flop_3,reset_shown$$_SDFFE_PP0P_) \
  $(call r24_name,$(R24_CORE_GROUP)_fab_flop_1,u_ask_sync.meta$$_DFF_P_) \
  $(call r24_name,$(R24_CORE_GROUP)_fab_flop_2,u_ask_sync.stable$$_DFF_P_) \
  $(call r24_name,$(R24_FAB_GROUP)_fab_flop_1,answer$$_DFFE_PP_) \
  $(call r24_name,$(R24_FAB_GROUP)_core_flop_1,u_answer_sync.meta$$_DFF_P_) \
  $(call r24_name,$(R24_FAB_GROUP)_core_flop_2,u_answer_sync.stable$$_DFF_P_)

r24-equivalence-final: RTL_FILES = $(R24_RTL_FILES)
r24-equivalence-final: BUILD = $(R24_CHECKS_BUILD)
r24-equivalence-final: RUN = $(R24_RUN)
r24-equivalence-final:
	$(call spare_eco_equivalence,R24)

r24-equivalence-final-test:
	$(call spare_eco_equivalence_test,R24)

r24-reset-x r24-reset-x-test:
	$(MAKE) --no-print-directory $(patsubst r24-%,%,$@) $(R24_LAYOUT)

# The four-state reset of the final netlist (sim.mk), which release 2.4's netlist passes and
# release 2.5's fails (make r25-reset-x-netlist). On demand, outside make ci and the release.
.PHONY: r24-reset-x-netlist
r24-reset-x-netlist:
	$(MAKE) --no-print-directory reset-x-netlist $(R24_LAYOUT)

r24-latency:
	BUILD_DIR=$(abspath $(R24_CHECKS_BUILD))/latency RTL_DIR=$(abspath $(R24))/src/rtl \
	  TB_FILE=$(abspath $(R24))/src/tb/dpd_lse_tb.sv scripts/measure_latency

r24-slvt:
	$(MAKE) --no-print-directory $(R24_LAYOUT) $(R24_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_slvt.py $(R24_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_gating.py $(R24_CHECKS_BUILD)/checks/dpd_lse.v

r24-check-floorplan:
	@mkdir -p $(R24_CHECKS_BUILD)
	CHECK_DEF=$(R24_RUN)/final.def $(CHECK_FLOORPLAN) > $(R24_CHECKS_BUILD)/check_floorplan.txt 2>&1 \
	  || { grep "FAIL\|Error" $(R24_CHECKS_BUILD)/check_floorplan.txt; exit 1; }
	grep "^ok\|chain\|check_floorplan" $(R24_CHECKS_BUILD)/check_floorplan.txt

r24-check-floorplan: RUN = $(R24_RUN)
r24-check-floorplan: FLOW_SETTINGS = grade24/flow/config.mk grade22/flow/config.mk grade21/flow/config.mk flow/config.mk

r24-scan-flush r24-scan-flush-test r24-power-ratio r24-power-ratio-test:
	$(MAKE) --no-print-directory $(patsubst r24-%,%,$@) $(R24_LAYOUT)

# The spares left after the fix, with those it took.
r24-spares:
	$(CHECK_SPARES) --def $(R24_RUN)/final.def --used $(R24_ECO)/used.txt
