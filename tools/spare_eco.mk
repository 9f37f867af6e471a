# METAL-ONLY FIXES ON SPARE CELLS
# The stages and own checks that every metal-only fix on release 2.2's spare cells shares,
# written once. PREFIX names the release's variables (R23 for release 2.3): PREFIX is its build
# folder, and PREFIX_ECO, PREFIX_RUN, PREFIX_START, PREFIX_SDC, PREFIX_ORFS,
# PREFIX_ORFS_RESULTS, PREFIX_LAYERS, PREFIX_BOTTOM_LAYER, PREFIX_TOP_LAYER, PREFIX_CROSSING,
# PREFIX_PROOF, PREFIX_RENAME, PREFIX_FLOPS and PREFIX_RTL_FILES its folders and settings.
ECO_STAGE = $(PNR_TOOL) -exit -no_init -threads $(THREADS)

# PRUNE
# Shapes onto the pins that a net lost go, with the dead ends they leave on the layers that the
# fix may change; the rest of every wire stays. Pins near the places in avoid.txt are branch
# targets of last resort.
# spare_eco_prune PREFIX
spare_eco_prune = ECO_IN=$($(1)_ECO)/edit.odb ECO_OUT=$($(1)_ECO)/prune.odb ECO_DEF=$($(1)_ECO)/prune.def \
  ECO_NETS=$($(1)_ECO)/nets.txt ECO_MOVES=$($(1)_ECO)/moves.txt ECO_BRANCHES=$($(1)_ECO)/branches.txt \
  ECO_FRESH=$($(1)_ECO)/fresh.txt ECO_LAYERS="$($(1)_LAYERS)" ECO_AVOID=$($(1)_ECO)/avoid.txt \
  $(ECO_STAGE) eco23/prune.tcl > $($(1)_ECO)/prune.log 2>&1 || { tail -20 $($(1)_ECO)/prune.log; exit 1; }

# PRUNE, ROUTE, MERGE AND CHECK
# A scratch session from the pruned DEF holds every other net and routes the branches and new
# nets; their wires join the real nets; the router's rule check then compares the region of the
# fix with release 2.2's layout. A new violation on a changed net is kept clear in the next
# round, and the stage fails if the third round still has one.
# spare_eco_route PREFIX
define spare_eco_route
	rm -f $($(1)_ECO)/avoid.txt $($(1)_ECO)/region.txt $($(1)_ECO)/check_*.rpt $@
	touch $($(1)_ECO)/avoid.txt
	for round in 1 2 3; do \
	  $(call spare_eco_prune,$(1)); \
	  grep "eco prune" $($(1)_ECO)/prune.log > $($(1)_ECO)/prune_$$round.txt; \
	  $($(1)_ORFS) run RUN_SCRIPT=$(abspath eco23/route.tcl) RUN_LOG_NAME_STEM=eco_route \
	    ECO_DEF=$(abspath $($(1)_ECO)/prune.def) ECO_BRANCHES=$(abspath $($(1)_ECO)/branches.txt) \
	    ECO_FRESH=$(abspath $($(1)_ECO)/fresh.txt) ECO_BOTTOM_LAYER=$($(1)_BOTTOM_LAYER) ECO_TOP_LAYER=$($(1)_TOP_LAYER) \
	    ECO_AVOID=$(abspath $($(1)_ECO)/avoid.txt) ECO_DRC=$(abspath $($(1)_ECO)/route_drc.rpt) \
	    ECO_ROUTES=$(abspath $($(1)_ECO)/routes.txt) > $($(1)_ECO)/route_$$round.log 2>&1 \
	    || { tail -30 $($(1)_ECO)/route_$$round.log; exit 1; }; \
	  grep "eco route" $($(1)_ECO)/route_$$round.log; \
	  ECO_IN=$($(1)_ECO)/prune.odb ECO_ROUTES=$($(1)_ECO)/routes.txt ECO_OUT=$($(1)_ECO)/merge_$$round.odb \
	    $(ECO_STAGE) eco23/merge.tcl > $($(1)_ECO)/merge_$$round.log 2>&1 || { tail -20 $($(1)_ECO)/merge_$$round.log; exit 1; }; \
	  for side in fixed base; do \
	    if [ $$side = fixed ]; then database=$($(1)_ECO)/merge_$$round.odb; else database=$($(1)_START)/final.odb; fi; \
	    if [ $$side = base ] && [ -f $($(1)_ECO)/check_base.rpt ]; then continue; fi; \
	    report=$($(1)_ECO)/check_$$side.rpt; [ $$side = fixed ] && report=$($(1)_ECO)/check_$$round.rpt; \
	    ECO_IN=$$database ECO_NETS=$($(1)_ECO)/nets.txt ECO_REGION=$($(1)_ECO)/region.txt ECO_DRC=$$report \
	      $(ECO_STAGE) eco23/check.tcl > $($(1)_ECO)/check_$$side.log 2>&1 || { tail -20 $($(1)_ECO)/check_$$side.log; exit 1; }; \
	  done; \
	  if python3 scripts/eco_violations.py --fixed $($(1)_ECO)/check_$$round.rpt --base $($(1)_ECO)/check_base.rpt \
	      --nets $($(1)_ECO)/nets.txt --avoid $($(1)_ECO)/avoid.txt; then \
	    cp $($(1)_ECO)/merge_$$round.odb $@; echo "eco route: clean in round $$round"; break; fi; \
	  if [ $$round = 3 ]; then echo "eco route: new violations after three rounds"; exit 1; fi; \
	done
endef

# FINAL VIEWS AND GDS
# Release 2.2's final step and GDS merge on the spliced layout, with release 2.2's constraints
# as the flow wrote them and the new crossings' bounds.
# spare_eco_final PREFIX
define spare_eco_final
	rm -rf $($(1))/orfs
	mkdir -p $($(1)_ORFS_RESULTS) $($(1)_RUN)/reports
	cp $($(1)_ECO)/merge.odb $($(1)_ORFS_RESULTS)/5_route.odb
	cat $($(1)_START)/final.sdc $($(1)_CROSSING) > $($(1)_ORFS_RESULTS)/5_route.sdc
	cp $($(1)_START)/floorplan.mk $($(1)_RUN)/floorplan.mk
	$($(1)_ORFS) run RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_report \
	  FINAL_REPORT=$(abspath $($(1)_RUN)/reports/final_timing.txt) > $($(1)_ECO)/final.log 2>&1 \
	  || { tail -20 $($(1)_ECO)/final.log; exit 1; }
	for kind in def v sdc spef; do cp $($(1)_ORFS_RESULTS)/6_final.$$kind $($(1)_RUN)/final.$$kind; done
	cp $($(1)_ORFS_RESULTS)/6_final.odb $@
	head -2 $($(1)_RUN)/reports/final_timing.txt
endef

# spare_eco_gds PREFIX
define spare_eco_gds
	$($(1)_ORFS) do-gds > $($(1)_ECO)/gds.log 2>&1 || { tail -20 $($(1)_ECO)/gds.log; exit 1; }
	cp $($(1)_ORFS_RESULTS)/6_final.gds $@
endef

# EQUIVALENCE OF THE FIXED LAYOUT
# The final netlist against the release's RTL in three links. The fix's registers keep their
# spare names, which the proof cannot pair, so: the RTL against the patched synthesis with its
# hints; the synthesized netlist against the final netlist with the fix's flops named as
# synthesis names them (PREFIX_RENAME, PREFIX_FLOPS of them); and that copy against the final
# netlist, which may differ in those names alone. Scan outputs are off all netlists, as the RTL
# ties them low.
SPARE_ECO_NO_SCAN_OUT := -e 's/, scan_out);$$/);/' -e '/^  output \[7:0\] scan_out;$$/d' -e '/^  wire \[7:0\] scan_out;$$/d' \
  -e 's/\.L(scan_out\[[0-7]\])/.L()/'

# spare_eco_job FOLDER,GOLDEN,CANDIDATE,GOLDEN_X,HINTS
define spare_eco_job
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

# spare_eco_equivalence PREFIX
define spare_eco_equivalence
	@test -d $($(1)_RUN)/synth/hints || { echo "no synthesis of the release: make the release's synthesis first"; exit 1; }
	rm -rf $($(1)_PROOF) && mkdir -p $($(1)_PROOF)/rtl/ref $($(1)_PROOF)/rtl/net $($(1)_PROOF)/net/ref $($(1)_PROOF)/net/net
	$(SYNTH_TOOL) ref --top dpd_lse $(addprefix --lib ,$(PROOF_LIBS)) --remove-port scan_out \
	  --findings $($(1)_PROOF)/rtl/ref/findings.txt -o $($(1)_PROOF)/rtl/ref/ref.v $(RTL_FILES)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/netlist_for_proof.tcl) RUN_LOG_NAME_STEM=final_netlist \
	  PROOF_DB=$(abspath $($(1)_RUN)/final.odb) PROOF_NETLIST=$(abspath $($(1)_PROOF))/final.v
	sed $(SPARE_ECO_NO_SCAN_OUT) $($(1)_RUN)/synth/dpd_lse.v > $($(1)_PROOF)/rtl/net/synth.v
	@! grep -q scan_out $($(1)_PROOF)/rtl/net/synth.v || { echo "scan_out is still in the synthesized netlist"; exit 1; }
	cp $($(1)_PROOF)/rtl/net/synth.v $($(1)_PROOF)/net/ref/synth.v
	cp $($(1)_PROOF)/rtl/ref/ref.v.boxes $($(1)_PROOF)/net/ref/
	sed $($(1)_RENAME) $($(1)_PROOF)/final.v > $($(1)_PROOF)/net/net/renamed.v
	@changed=$$(diff $($(1)_PROOF)/final.v $($(1)_PROOF)/net/net/renamed.v | grep -c '^>'); \
	  if [ $$changed -ne $($(1)_FLOPS) ]; then echo "the renamed netlist differs in $$changed lines, not in the fix's $($(1)_FLOPS) flops"; exit 1; fi; \
	  echo "renamed netlist: the fix's $($(1)_FLOPS) flops renamed, no other line changed"
	cp -r $($(1)_RUN)/synth/hints $($(1)_PROOF)/rtl/hints
	$(call spare_eco_job,$($(1)_PROOF)/rtl,ref/ref.v,net/synth.v,$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $($(1)_PROOF)/rtl/ref/findings.txt && echo dont_care || echo free),hints)
	$(call spare_eco_job,$($(1)_PROOF)/net,ref/synth.v,net/renamed.v,free,)
	( $(call proof_run,$($(1)_PROOF)/rtl) )
	( $(call proof_run,$($(1)_PROOF)/net) )
endef

# Each case changes one cell of a copy of the renamed final netlist, and its link must then fail.
# spare_eco_equivalence_test PREFIX
define spare_eco_equivalence_test
	@test -f $($(1)_PROOF)/net/net/renamed.v || { echo "no proof of the fixed netlist: make the release's equivalence-final first"; exit 1; }
	@for case in tests/cases/equivalence/*.sed; do \
	  folder=$($(1)_RUN)/eqcheck_bad/$$(basename $$case .sed); rm -rf $$folder; mkdir -p $$folder/net; \
	  cp -r $($(1)_PROOF)/net/ref $($(1)_PROOF)/net/job.yaml $$folder/; \
	  sed -f $$case $($(1)_PROOF)/net/net/renamed.v > $$folder/net/renamed.v; \
	  if cmp -s $($(1)_PROOF)/net/net/renamed.v $$folder/net/renamed.v; then echo "$$case changes nothing"; exit 1; fi; \
	  if ( $(call proof_run,$$folder) ); then echo "$$case: the proof passed a changed netlist"; exit 1; fi; \
	  echo "$$case: the proof fails as it should"; \
	done
endef
