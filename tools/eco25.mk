# METAL-ONLY ECO OF RELEASE 2.5
# The fix goes onto spare cells of release 2.2's final database as make rebuilds it. Each stage
# reads the one before and saves its own database or DEF in build/grade25/eco; the last writes
# release 2.5's final layout in build/grade25/dpd_lse.
R25 := $(BUILD)/grade25
R25_ECO := $(R25)/eco
R25_RUN := $(R25)/dpd_lse
R25_START := $(BUILD)/grade22/dpd_lse
R25_SDC := $(R25)/constraints/dpd_lse.sdc
R25_ORFS_RESULTS := $(R25)/orfs/results/asap7/dpd_lse/base
R25_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath grade22/flow/config.mk) \
  WORK_HOME=$(abspath $(R25)/orfs) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
  FLOORPLAN_SIZE=$(abspath $(R25_START)/floorplan.mk) DONT_USE_CELLS='$$(LAYOUT_DONT_USE)'

# The spare groups that the fix takes: the clk_fab groups nearest the core's reset level and
# the fabric's copy of the bridge's level, whose flops the constraints name, the group nearest
# the port register, the group nearest the second, and the next two nearest the first.
R25_GROUPS := spare15 spare16 spare14 spare17 spare21 spare09

# The router may use these layers and their vias for the changed nets, which changes the masks
# of R25_LAYERS (the vias' enclosures reach M1); all others stay.
R25_BOTTOM_LAYER := M2
R25_TOP_LAYER := M3
R25_LAYERS := M1 V1 M2 V2 M3
R25_CROSSING := eco25/crossing.sdc

.PHONY: r25-constraints r25-edit r25-route r25-layout

# CONSTRAINTS
# The grade's constraints with the new synchronizers' first stages among the crossings.
r25-constraints: $(R25_SDC)

$(R25_SDC): grade/constraints/dpd_lse.sdc grade25/constraints.patch
	@mkdir -p $(dir $@)
	cp grade/constraints/dpd_lse.sdc $@.new
	patch --no-backup-if-mismatch $@.new < grade25/constraints.patch
	mv $@.new $@

# EDIT
r25-edit: $(R25_ECO)/edit.odb

$(R25_ECO)/edit.odb: $(R25_START)/final.gds eco25/edit.tcl eco23/edit_procs.tcl
	@mkdir -p $(R25_ECO)
	ECO_START=$(R25_START)/final.odb ECO_OUT=$@ ECO_DEF=$(R25_ECO)/edit.def ECO_NETS=$(R25_ECO)/nets.txt ECO_MOVES=$(R25_ECO)/moves.txt \
	  ECO_USED=$(R25_ECO)/used.txt ECO_GROUPS="$(R25_GROUPS)" $(ECO_STAGE) eco25/edit.tcl > $(R25_ECO)/edit.log 2>&1 \
	  || { tail -20 $(R25_ECO)/edit.log; exit 1; }
	grep "eco edit" $(R25_ECO)/edit.log

# PRUNE, ROUTE, MERGE AND CHECK
# The shared stages of spare_eco.mk, which run release 2.3's scripts.
r25-route: $(R25_ECO)/merge.odb

$(R25_ECO)/merge.odb: $(R25_ECO)/edit.odb eco23/prune.tcl eco23/route.tcl eco23/merge.tcl eco23/check.tcl \
  eco23/shapes.tcl scripts/eco_violations.py
	$(call spare_eco_route,R25)

# FINAL VIEWS AND GDS
# Release 2.2's final step and GDS merge on the spliced layout, with the new crossings' bounds.
$(R25_RUN)/final.odb: $(R25_ECO)/merge.odb eco25/crossing.sdc flow/final.tcl
	$(call spare_eco_final,R25)

$(R25_RUN)/final.gds: $(R25_RUN)/final.odb
	$(call spare_eco_gds,R25)

r25-layout: $(R25_RUN)/final.gds $(R25_SDC)


# OWN CHECKS ON THE FIXED LAYOUT
# Release 2.2's own checks on the ECO's final layout and release 2.5's sources, in a build
# folder of their own; targets with no prerequisites on the flow's stages, so that nothing of
# release 2.2's build runs again. make r25-layout r25-synth r25-sources come first.
R25_CHECKS_BUILD := $(R25)/own
R25_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade25/design.json"))["files"]))')
R25_LAYOUT = BUILD=$(R25_CHECKS_BUILD) RUN=$(R25_RUN) LAYOUT_DEF=$(R25_RUN)/final.def LAYOUT_SPEF=$(R25_RUN)/final.spef \
  RTL_FILES="$(R25_RTL_FILES)" BENCH_FILES=$(R25)/src/tb/dpd_lse_tb.sv DESIGN_JSON=grade25/design.json \
  CONSTRAINTS=$(R25_SDC) FLOW_CONFIG=grade25/flow/config.mk \
  FLOW_SETTINGS="grade25/flow/config.mk grade22/flow/config.mk grade21/flow/config.mk flow/config.mk"
R25_OWN_CHECKS := r25-equivalence-final r25-equivalence-final-test r25-reset-x r25-reset-x-test r25-latency r25-slvt \
  r25-check-floorplan r25-scan-flush r25-scan-flush-test r25-power-ratio r25-power-ratio-test r25-spares \
  r25-stale-reset r25-reset-end r24-reset-end-fails r25-reset-end-test r25-bridge-proof r23-bridge-fails
.PHONY: r25-own-checks $(R25_OWN_CHECKS) r25-reset-x-netlist

r25-own-checks:
	@test -f $(R25_RUN)/final.gds || { echo "no fixed layout: make r25-layout first"; exit 1; }
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(R25_OWN_CHECKS)"

# The final netlist against release 2.5's RTL, with the fix's nine flops named as synthesis
# names them.
R25_PROOF := $(R25_RUN)/eqcheck_final
R25_FLOPS := 9
R25_CORE_GROUP := $(word 1,$(R25_GROUPS))
R25_FAB_GROUP := $(word 2,$(R25_GROUPS))
R25_PORT_GROUP := $(word 3,$(R25_GROUPS))
# r25_name SPARE,REGISTER
r25_name = -e 's/^\( *[A-Za-z0-9_]* \)$(1) /\1\\u_bridge.$(2) /'
R25_RENAME := $(call r25_name,$(R25_CORE_GROUP)_core_flop_1,ask$$_DFFE_PP_) \
  $(call r25_name,$(R25_CORE_GROUP)_core_flop_2,one_change$$_DFFE_PP_) \
  $(call r25_name,$(R25_CORE_GROUP)_core_flop_3,reset_shown$$_SDFFE_PP0P_) \
  $(call r25_name,$(R25_PORT_GROUP)_core_flop_1,port_seen$$_DFF_P_) \
  $(call r25_name,$(R25_CORE_GROUP)_fab_flop_1,u_ask_sync.meta$$_DFF_P_) \
  $(call r25_name,$(R25_CORE_GROUP)_fab_flop_2,u_ask_sync.stable$$_DFF_P_) \
  $(call r25_name,$(R25_FAB_GROUP)_fab_flop_1,answer$$_DFFE_PP_) \
  $(call r25_name,$(R25_FAB_GROUP)_core_flop_1,u_answer_sync.meta$$_DFF_P_) \
  $(call r25_name,$(R25_FAB_GROUP)_core_flop_2,u_answer_sync.stable$$_DFF_P_)

r25-equivalence-final: RTL_FILES = $(R25_RTL_FILES)
r25-equivalence-final: BUILD = $(R25_CHECKS_BUILD)
r25-equivalence-final: RUN = $(R25_RUN)
r25-equivalence-final:
	$(call spare_eco_equivalence,R25)

r25-equivalence-final-test:
	$(call spare_eco_equivalence_test,R25)

r25-reset-x r25-reset-x-test:
	$(MAKE) --no-print-directory $(patsubst r25-%,%,$@) $(R25_LAYOUT)

r25-latency:
	BUILD_DIR=$(abspath $(R25_CHECKS_BUILD))/latency RTL_DIR=$(abspath $(R25))/src/rtl \
	  TB_FILE=$(abspath $(R25))/src/tb/dpd_lse_tb.sv scripts/measure_latency

r25-slvt:
	$(MAKE) --no-print-directory $(R25_LAYOUT) $(R25_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_slvt.py $(R25_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_gating.py $(R25_CHECKS_BUILD)/checks/dpd_lse.v

r25-check-floorplan:
	@mkdir -p $(R25_CHECKS_BUILD)
	CHECK_DEF=$(R25_RUN)/final.def $(CHECK_FLOORPLAN) > $(R25_CHECKS_BUILD)/check_floorplan.txt 2>&1 \
	  || { grep "FAIL\|Error" $(R25_CHECKS_BUILD)/check_floorplan.txt; exit 1; }
	grep "^ok\|chain\|check_floorplan" $(R25_CHECKS_BUILD)/check_floorplan.txt

r25-check-floorplan: RUN = $(R25_RUN)
r25-check-floorplan: FLOW_SETTINGS = grade25/flow/config.mk grade22/flow/config.mk grade21/flow/config.mk flow/config.mk

r25-scan-flush r25-scan-flush-test:
	$(MAKE) --no-print-directory $(patsubst r25-%,%,$@) $(R25_LAYOUT)

# LISTED MISS: THE FOUR-STATE RESET OF THE FINAL NETLIST
# The reset bench on release 2.5's final netlist, after a power-up as the integration notes give
# it (sim.mk). It fails: the handshake registers have no reset, so every read of the core window
# waits with hreadyout, hresp and hrdata unknown. It runs on demand, outside make ci and the
# release; release 2.4's netlist passes it (make r24-reset-x-netlist).
r25-reset-x-netlist:
	$(MAKE) --no-print-directory reset-x-netlist $(R25_LAYOUT)

# The bridge's handshake registers have no reset, so that they keep the handshake across a core
# reset, and a four-state netlist simulation never gives them a value where the RTL's if
# statements take an unknown as false. The power runs start every register without a reset at
# a random value, as silicon does.
r25-power-ratio r25-power-ratio-test:
	$(MAKE) --no-print-directory $(patsubst r25-%,%,$@) $(R25_LAYOUT) POWER_START="-initreg random:25"

# The spares left after the fix, with those it took.
r25-spares:
	$(CHECK_SPARES) --def $(R25_RUN)/final.def --used $(R25_ECO)/used.txt
