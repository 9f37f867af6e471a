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
ECO_STAGE = $(PNR_TOOL) -exit -no_init -threads $(THREADS)

# The spare group that the fix takes, the nearest to the bridge's level register; the
# constraints patch names its first flop.
R23_GROUP := spare16

# The router may use these layers and their vias for the changed nets, which changes the masks
# of R23_LAYERS (the vias' enclosures reach M1); all others stay.
R23_BOTTOM_LAYER := M2
R23_TOP_LAYER := M3
R23_LAYERS := M1 V1 M2 V2 M3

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

$(R23_ECO)/edit.odb: $(R23_START)/final.gds eco23/edit.tcl
	@mkdir -p $(R23_ECO)
	ECO_START=$(R23_START)/final.odb ECO_OUT=$@ ECO_DEF=$(R23_ECO)/edit.def ECO_NETS=$(R23_ECO)/nets.txt ECO_MOVES=$(R23_ECO)/moves.txt \
	  ECO_USED=$(R23_ECO)/used.txt ECO_GROUP=$(R23_GROUP) $(ECO_STAGE) eco23/edit.tcl > $(R23_ECO)/edit.log 2>&1 \
	  || { tail -20 $(R23_ECO)/edit.log; exit 1; }
	grep "eco edit" $(R23_ECO)/edit.log

# PRUNE
# Shapes onto the pins that a net lost go, with the dead ends they leave on the layers that the
# fix may change; the rest of every wire stays. Pins near the places in avoid.txt are branch
# targets of last resort.
R23_PRUNE = ECO_IN=$(R23_ECO)/edit.odb ECO_OUT=$(R23_ECO)/prune.odb ECO_DEF=$(R23_ECO)/prune.def \
  ECO_NETS=$(R23_ECO)/nets.txt ECO_MOVES=$(R23_ECO)/moves.txt ECO_BRANCHES=$(R23_ECO)/branches.txt \
  ECO_FRESH=$(R23_ECO)/fresh.txt ECO_LAYERS="$(R23_LAYERS)" ECO_AVOID=$(R23_ECO)/avoid.txt \
  $(ECO_STAGE) eco23/prune.tcl > $(R23_ECO)/prune.log 2>&1 || { tail -20 $(R23_ECO)/prune.log; exit 1; }

# PRUNE, ROUTE, MERGE AND CHECK
# A scratch session from the pruned DEF holds every other net and routes the branches and new
# nets; their wires join the real nets; the router's rule check then compares the region of the
# fix with release 2.2's layout. A new violation on a changed net is kept clear in the next
# round, and the stage fails if the third round still has one.
r23-route: $(R23_ECO)/merge.odb

$(R23_ECO)/merge.odb: $(R23_ECO)/edit.odb eco23/prune.tcl eco23/route.tcl eco23/merge.tcl eco23/check.tcl \
  eco23/shapes.tcl scripts/eco_violations.py
	rm -f $(R23_ECO)/avoid.txt $(R23_ECO)/region.txt $(R23_ECO)/check_*.rpt $@
	touch $(R23_ECO)/avoid.txt
	for round in 1 2 3; do \
	  $(R23_PRUNE); \
	  grep "eco prune" $(R23_ECO)/prune.log > $(R23_ECO)/prune_$$round.txt; \
	  $(R23_ORFS) run RUN_SCRIPT=$(abspath eco23/route.tcl) RUN_LOG_NAME_STEM=eco_route \
	    ECO_DEF=$(abspath $(R23_ECO)/prune.def) ECO_BRANCHES=$(abspath $(R23_ECO)/branches.txt) \
	    ECO_FRESH=$(abspath $(R23_ECO)/fresh.txt) ECO_BOTTOM_LAYER=$(R23_BOTTOM_LAYER) ECO_TOP_LAYER=$(R23_TOP_LAYER) \
	    ECO_AVOID=$(abspath $(R23_ECO)/avoid.txt) ECO_DRC=$(abspath $(R23_ECO)/route_drc.rpt) \
	    ECO_ROUTES=$(abspath $(R23_ECO)/routes.txt) > $(R23_ECO)/route_$$round.log 2>&1 \
	    || { tail -30 $(R23_ECO)/route_$$round.log; exit 1; }; \
	  grep "eco route" $(R23_ECO)/route_$$round.log; \
	  ECO_IN=$(R23_ECO)/prune.odb ECO_ROUTES=$(R23_ECO)/routes.txt ECO_OUT=$(R23_ECO)/merge_$$round.odb \
	    $(ECO_STAGE) eco23/merge.tcl > $(R23_ECO)/merge_$$round.log 2>&1 || { tail -20 $(R23_ECO)/merge_$$round.log; exit 1; }; \
	  for side in fixed base; do \
	    if [ $$side = fixed ]; then database=$(R23_ECO)/merge_$$round.odb; else database=$(R23_START)/final.odb; fi; \
	    if [ $$side = base ] && [ -f $(R23_ECO)/check_base.rpt ]; then continue; fi; \
	    report=$(R23_ECO)/check_$$side.rpt; [ $$side = fixed ] && report=$(R23_ECO)/check_$$round.rpt; \
	    ECO_IN=$$database ECO_NETS=$(R23_ECO)/nets.txt ECO_REGION=$(R23_ECO)/region.txt ECO_DRC=$$report \
	      $(ECO_STAGE) eco23/check.tcl > $(R23_ECO)/check_$$side.log 2>&1 || { tail -20 $(R23_ECO)/check_$$side.log; exit 1; }; \
	  done; \
	  if python3 scripts/eco_violations.py --fixed $(R23_ECO)/check_$$round.rpt --base $(R23_ECO)/check_base.rpt \
	      --nets $(R23_ECO)/nets.txt --avoid $(R23_ECO)/avoid.txt; then \
	    cp $(R23_ECO)/merge_$$round.odb $@; echo "eco route: clean in round $$round"; break; fi; \
	  if [ $$round = 3 ]; then echo "eco route: new violations after three rounds"; exit 1; fi; \
	done

# FINAL VIEWS AND GDS
# Release 2.2's final step and GDS merge on the spliced layout, with release 2.2's constraints
# as the flow wrote them and the new crossing's bounds.
$(R23_RUN)/final.odb: $(R23_ECO)/merge.odb eco23/crossing.sdc flow/final.tcl
	rm -rf $(R23)/orfs
	mkdir -p $(R23_ORFS_RESULTS) $(R23_RUN)/reports
	cp $(R23_ECO)/merge.odb $(R23_ORFS_RESULTS)/5_route.odb
	cat $(R23_START)/final.sdc eco23/crossing.sdc > $(R23_ORFS_RESULTS)/5_route.sdc
	cp $(R23_START)/floorplan.mk $(R23_RUN)/floorplan.mk
	$(R23_ORFS) run RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_report \
	  FINAL_REPORT=$(abspath $(R23_RUN)/reports/final_timing.txt) > $(R23_ECO)/final.log 2>&1 \
	  || { tail -20 $(R23_ECO)/final.log; exit 1; }
	for kind in def v sdc spef; do cp $(R23_ORFS_RESULTS)/6_final.$$kind $(R23_RUN)/final.$$kind; done
	cp $(R23_ORFS_RESULTS)/6_final.odb $@
	head -2 $(R23_RUN)/reports/final_timing.txt

$(R23_RUN)/final.gds: $(R23_RUN)/final.odb
	$(R23_ORFS) do-gds > $(R23_ECO)/gds.log 2>&1 || { tail -20 $(R23_ECO)/gds.log; exit 1; }
	cp $(R23_ORFS_RESULTS)/6_final.gds $@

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
  r23-slow-reset r22-slow-reset-fails r23-slow-reset-test r23-bridge-proof r22-bridge-fails
.PHONY: r23-own-checks $(R23_OWN_CHECKS)

r23-own-checks:
	@test -f $(R23_RUN)/final.gds || { echo "no fixed layout: make r23-layout first"; exit 1; }
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(R23_OWN_CHECKS)"

# The final netlist against release 2.3's RTL in three links. The fix's registers keep their
# spare names, which the proof cannot pair, so: the RTL against the patched synthesis with its
# hints; the synthesized netlist against the final netlist with those three flops named as
# synthesis names them; and that copy against the final netlist, which may differ in those
# three names alone. Scan outputs are off all netlists, as the RTL ties them low.
R23_PROOF := $(R23_RUN)/eqcheck_final
R23_RENAME := -e 's/^\( *[A-Za-z0-9_]* \)$(R23_GROUP)_core_flop_1 /\1\\u_bridge.u_shown_sync.meta$$_DFF_P_ /' \
  -e 's/^\( *[A-Za-z0-9_]* \)$(R23_GROUP)_core_flop_2 /\1\\u_bridge.u_shown_sync.stable$$_DFF_P_ /' \
  -e 's/^\( *[A-Za-z0-9_]* \)$(R23_GROUP)_core_flop_3 /\1\\u_bridge.reset_shown$$_SDFFE_PP0P_ /'
R23_NO_SCAN_OUT := -e 's/, scan_out);$$/);/' -e '/^  output \[7:0\] scan_out;$$/d' -e '/^  wire \[7:0\] scan_out;$$/d' \
  -e 's/\.L(scan_out\[[0-7]\])/.L()/'

# r23_job FOLDER,GOLDEN,CANDIDATE,GOLDEN_X,HINTS
define r23_job
	{ echo "input_paths:"; \
	  echo "  - ['$(2)', 'ref/ref.v.boxes']"; \
	  echo "  - ['$(3)', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dpd_lse'"; \
	  echo "verilog_design2_top: 'dpd_lse'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(PROOF_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(4)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fab']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  $(if $(5),echo "hints: ['hints']";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

r23-equivalence-final: RTL_FILES = $(R23_RTL_FILES)
r23-equivalence-final: BUILD = $(R23_CHECKS_BUILD)
r23-equivalence-final: RUN = $(R23_RUN)
r23-equivalence-final:
	@test -d $(R23_RUN)/synth/hints || { echo "no synthesis of release 2.3: make r23-synth first"; exit 1; }
	rm -rf $(R23_PROOF) && mkdir -p $(R23_PROOF)/rtl/ref $(R23_PROOF)/rtl/net $(R23_PROOF)/net/ref $(R23_PROOF)/net/net
	$(SYNTH_TOOL) ref --top dpd_lse $(addprefix --lib ,$(PROOF_LIBS)) --remove-port scan_out \
	  --findings $(R23_PROOF)/rtl/ref/findings.txt -o $(R23_PROOF)/rtl/ref/ref.v $(RTL_FILES)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/netlist_for_proof.tcl) RUN_LOG_NAME_STEM=final_netlist \
	  PROOF_DB=$(abspath $(R23_RUN)/final.odb) PROOF_NETLIST=$(abspath $(R23_PROOF))/final.v
	sed $(R23_NO_SCAN_OUT) $(R23_RUN)/synth/dpd_lse.v > $(R23_PROOF)/rtl/net/synth.v
	@! grep -q scan_out $(R23_PROOF)/rtl/net/synth.v || { echo "scan_out is still in the synthesized netlist"; exit 1; }
	cp $(R23_PROOF)/rtl/net/synth.v $(R23_PROOF)/net/ref/synth.v
	cp $(R23_PROOF)/rtl/ref/ref.v.boxes $(R23_PROOF)/net/ref/
	sed $(R23_RENAME) $(R23_PROOF)/final.v > $(R23_PROOF)/net/net/renamed.v
	@changed=$$(diff $(R23_PROOF)/final.v $(R23_PROOF)/net/net/renamed.v | grep -c '^>'); \
	  if [ $$changed -ne 3 ]; then echo "the renamed netlist differs in $$changed lines, not in the fix's 3 flops"; exit 1; fi; \
	  echo "renamed netlist: the fix's 3 flops renamed, no other line changed"
	cp -r $(R23_RUN)/synth/hints $(R23_PROOF)/rtl/hints
	$(call r23_job,$(R23_PROOF)/rtl,ref/ref.v,net/synth.v,$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(R23_PROOF)/rtl/ref/findings.txt && echo dont_care || echo free),hints)
	$(call r23_job,$(R23_PROOF)/net,ref/synth.v,net/renamed.v,free,)
	( $(call proof_run,$(R23_PROOF)/rtl) )
	( $(call proof_run,$(R23_PROOF)/net) )

# Each case changes one cell of a copy of the renamed final netlist, and its link must then fail.
r23-equivalence-final-test:
	@test -f $(R23_PROOF)/net/net/renamed.v || { echo "no proof of the fixed netlist: make r23-equivalence-final first"; exit 1; }
	@for case in tests/cases/equivalence/*.sed; do \
	  folder=$(R23_RUN)/eqcheck_bad/$$(basename $$case .sed); rm -rf $$folder; mkdir -p $$folder/net; \
	  cp -r $(R23_PROOF)/net/ref $(R23_PROOF)/net/job.yaml $$folder/; \
	  sed -f $$case $(R23_PROOF)/net/net/renamed.v > $$folder/net/renamed.v; \
	  if cmp -s $(R23_PROOF)/net/net/renamed.v $$folder/net/renamed.v; then echo "$$case changes nothing"; exit 1; fi; \
	  if ( $(call proof_run,$$folder) ); then echo "$$case: the proof passed a changed netlist"; exit 1; fi; \
	  echo "$$case: the proof fails as it should"; \
	done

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
