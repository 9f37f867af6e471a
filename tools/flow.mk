# SETTINGS
THREADS ?= 4
BUILD ?= build
RUN ?= $(BUILD)/dpd_lse
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# A speed grade builds with its own sources, constraints, settings and sign-off configuration.
DESIGN_JSON ?= design.json
CONSTRAINTS ?= constraints/dpd_lse.sdc
FLOW_CONFIG ?= flow/config.mk
SIGNOFF_CONFIG ?= signoff/dpd_lse.toml
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

comma := ,
SYNTH_TOOL := gatesyn
PNR_TOOL := $(shell command -v laypnr)
IMAGE_TOOL := openroad

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/dpd_lse/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/dpd_lse/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/dpd_lse/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(BUILD)/orfs) \
  OPENROAD_EXE=$(PNR_TOOL) \
  NUM_CORES=$(THREADS) \
  FLOORPLAN_SIZE=$(abspath $(RUN)/floorplan.mk) \
  RTL_FILES="$(abspath $(RTL_FILES))" \
  DONT_USE_CELLS='$$(LAYOUT_DONT_USE)'

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, not when a date does.
# stamp FILE,INPUTS,SETTINGS
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place FORCE
FORCE:

# SYNTHESIS
SYNTH_NETLIST := $(RUN)/synth/dpd_lse.v
SYNTH_INPUTS = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl

synth: $(SYNTH_NETLIST)

$(RUN)/stamps/synth.key: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(shell $(SYNTH_TOOL) --version) $(THREADS))

$(SYNTH_NETLIST): $(RUN)/stamps/synth.key
	rm -rf $(RUN)/synth
	mkdir -p $(RUN)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl $(RUN)/synth $(CONSTRAINTS) $(RTL_FILES) > $(RUN)/synth/synth.log 2>&1 \
	  || { tail -20 $(RUN)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(RUN)/synth/synth.log || true

# FLOORPLAN
FLOORPLAN_DB := $(RUN)/floorplan.odb
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_CONFIG) flow/floorplan.tcl flow/macros.tcl flow/dont_use.tcl \
  flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl tools/flow.mk

floorplan: $(FLOORPLAN_DB)

$(RUN)/stamps/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(PNR_TOOL) $(shell $(PNR_TOOL) --version 2>&1 | head -1) $(THREADS))

# The scan swap rebuilds every flop under its own name, and the timer drops exceptions on the
# pins of the old flops, so the floorplan carries on with the constraints as synthesis read them.
$(FLOORPLAN_DB): $(RUN)/stamps/floorplan.key
	rm -rf $(BUILD)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(CONSTRAINTS) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) run RUN_SCRIPT=$(abspath flow/floorplan.tcl) RUN_LOG_NAME_STEM=2_0_size
	$(ORFS) do-2_1_floorplan
	cp $(ORFS_RESULTS)/1_synth.sdc $(ORFS_RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(ORFS) 2_floorplan.odb.def
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.odb.def $(RUN)/floorplan.def
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(RUN)/floorplan.sdc

# PLACEMENT
PLACED_DB := $(RUN)/placed.odb
PLACE_INPUTS = $(FLOORPLAN_DB) $(RUN)/floorplan.sdc $(FLOW_CONFIG) flow/scan_stitch.tcl flow/report_place.tcl tools/flow.mk

place: $(PLACED_DB)

$(RUN)/stamps/place.key: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(PNR_TOOL) $(shell $(PNR_TOOL) --version 2>&1 | head -1) $(THREADS))

$(PLACED_DB): $(RUN)/stamps/place.key
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	$(ORFS) 3_6_place_repair_timing.odb.def
	mkdir -p $(RUN)/reports
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_7_report \
	  PLACE_REPORT=$(abspath $(RUN)/reports/place_timing.txt)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $@
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb.def $(RUN)/placed.def
	cp $(ORFS_RESULTS)/3_place.sdc $(RUN)/placed.sdc

# CHECKS OF THE PLACED DESIGN
.PHONY: check-place check-place-test check-floorplan check-floorplan-test ci-place eqcheck early image

# Unconstrained endpoints, constraints that match nothing, illegal macros, open supplies.
check-place: $(PLACED_DB)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_8_check
	@if grep -E "STA-0363|STA-0471|STA-3294|not found|does nothing" $(ORFS_LOGS)/3_8_check.log; then \
	  echo "check-place: a constraint matches nothing"; exit 1; fi

# Each case adds lines to a copy of the constraints, and the check must then fail.
check-place-test: $(PLACED_DB)
	@for case in tests/cases/check_place/*.sdc; do \
	  cat $(CONSTRAINTS) $$case > $(RUN)/reports/bad.sdc; \
	  if $(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_8_check_bad \
	       SDC_FILE=$(abspath $(RUN)/reports/bad.sdc) > $(RUN)/reports/bad_place.txt 2>&1 \
	     && ! grep -qE "STA-0363|STA-0471|STA-3294|not found|does nothing" $(RUN)/reports/bad_place.txt; then \
	    echo "$$case: check-place passed bad constraints"; exit 1; fi; \
	  echo "$$case: check-place fails as it should"; \
	  grep -E "CHECK FAIL|STA-0363|STA-0471" $(RUN)/reports/bad_place.txt; \
	done

# The settings files that the floorplan check reads, the first that sets a name giving its value.
FLOW_SETTINGS ?= $(FLOW_CONFIG)
CHECK_FLOORPLAN = CHECK_SIZE=$(RUN)/floorplan.mk CHECK_CONFIG="$(FLOW_SETTINGS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(IMAGE_TOOL) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DB)
	CHECK_DEF=$(RUN)/placed.def $(CHECK_FLOORPLAN) > $(RUN)/reports/check_floorplan.txt 2>&1 \
	  || { grep "FAIL\|Error" $(RUN)/reports/check_floorplan.txt; exit 1; }
	grep "^ok\|chain\|check_floorplan" $(RUN)/reports/check_floorplan.txt

# Each case damages a copy of the placed DEF, and the check must then fail.
check-floorplan-test: $(PLACED_DB)
	@for case in tests/cases/check_floorplan/*.sed; do \
	  sed -f $$case $(RUN)/placed.def > $(RUN)/reports/bad.def; \
	  if cmp -s $(RUN)/placed.def $(RUN)/reports/bad.def; then echo "$$case changes nothing"; exit 1; fi; \
	  if CHECK_DEF=$(RUN)/reports/bad.def $(CHECK_FLOORPLAN) > $(RUN)/reports/bad.txt 2>&1; then \
	    echo "$$case: check_floorplan passed a bad design"; exit 1; fi; \
	  echo "$$case: check_floorplan fails as it should"; grep "^FAIL" $(RUN)/reports/bad.txt; \
	done

ci-place: check-place check-place-test check-floorplan check-floorplan-test eqcheck early

# EQUIVALENCE
# A netlist of the flow against the RTL, with scan held off and the scan outputs left out of
# both. Where the reference leaves values open (x, undriven, full_case), any value of the
# netlist passes there. The checker refuses linked paths and inputs in its own folder, and
# only its exit 0 passes: a timed-out or undecided proof fails the target.
PROOF_LIBS = $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(flavour)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# proof FOLDER,DATABASE,NAME
define proof
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net $(1)/hints
	$(SYNTH_TOOL) ref --top dpd_lse $(addprefix --lib ,$(PROOF_LIBS)) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(RTL_FILES)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/netlist_for_proof.tcl) RUN_LOG_NAME_STEM=$(3)_netlist \
	  PROOF_DB=$(abspath $(2)) PROOF_NETLIST=$(abspath $(1)/net/$(3).v)
	cp -r $(RUN)/synth/hints/. $(1)/hints/
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/$(3).v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dpd_lse'"; \
	  echo "verilog_design2_top: 'dpd_lse'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(PROOF_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/ref/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fab']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	$(call proof_run,$(1))
endef

# proof_run FOLDER
define proof_run
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" eqcheck.log || tail -5 run.log; exit $$status
endef

.PHONY: equivalence-final
eqcheck: $(PLACED_DB)
	$(call proof,$(RUN)/eqcheck,$(PLACED_DB),placed)

# The handed-over netlist: after the clock tree, hold repair and the ECO stage.
equivalence-final: $(FINAL_DB)
	$(call proof,$(RUN)/eqcheck_final,$(FINAL_DB),final)

# Each case changes one cell of a copy of the final netlist, and the same job must then fail.
.PHONY: equivalence-final-test
equivalence-final-test: equivalence-final
	@for case in tests/cases/equivalence/*.sed; do \
	  folder=$(RUN)/eqcheck_bad/$$(basename $$case .sed); rm -rf $$folder; mkdir -p $$folder/net; \
	  cp -r $(RUN)/eqcheck_final/ref $(RUN)/eqcheck_final/hints $(RUN)/eqcheck_final/job.yaml $$folder/; \
	  sed -f $$case $(RUN)/eqcheck_final/net/final.v > $$folder/net/final.v; \
	  if cmp -s $(RUN)/eqcheck_final/net/final.v $$folder/net/final.v; then echo "$$case changes nothing"; exit 1; fi; \
	  if ( $(call proof_run,$$folder) ); then echo "$$case: the proof passed a changed netlist"; exit 1; fi; \
	  echo "$$case: the proof fails as it should"; \
	done

# SIGN-OFF CONSTRAINTS AND TAPS ON THE PLACED DEF
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(RUN)/placed.def

# PICTURE
image: $(PLACED_DB)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RUN)/placed.def IMAGE_FILE=doc/placed.png \
	  $(IMAGE_TOOL) -exit -no_init -gui scripts/layout_image.tcl > $(RUN)/reports/image.log 2>&1 \
	  || { tail $(RUN)/reports/image.log; exit 1; }

# LAYOUT STAGES AFTER PLACEMENT
# Each stage starts from the previous stage's saved database, so a stage reruns from
# placed.odb without the earlier ones, and leaves its database, DEF and constraints in $(RUN).
.PHONY: cts grt route final eco signoff-run signoff-quick route-image

STAGE_VERSION = $(PNR_TOOL) $(shell $(PNR_TOOL) --version 2>&1 | head -1) $(THREADS)

# stage_report DB,SDC,NAME
define stage_report
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=$(3)_report \
	  STAGE_DB=$(1) STAGE_SDC=$(2) STAGE_REPORT=$(abspath $(RUN)/reports/$(3)_timing.txt)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_clock.tcl) RUN_LOG_NAME_STEM=$(3)_clock \
	  CLOCK_DB=$(1) CLOCK_SDC=$(2) CLOCK_REPORT=$(abspath $(RUN)/reports/$(3)_clock.txt)
endef

# CLOCK TREE
CTS_DB := $(RUN)/cts.odb
CTS_INPUTS = $(PLACED_DB) $(RUN)/placed.sdc $(CONSTRAINTS) $(FLOW_CONFIG) flow/cts.tcl \
  flow/report_stage.tcl flow/report_clock.tcl tools/flow.mk

cts: $(CTS_DB)

$(RUN)/stamps/cts.key: $(PLACED_DB) FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(STAGE_VERSION))

$(CTS_DB): $(RUN)/stamps/cts.key
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	cp $(PLACED_DB) $(ORFS_RESULTS)/4_0_placed.odb
	cp $(RUN)/placed.sdc $(ORFS_RESULTS)/4_0_placed.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts.tcl) RUN_LOG_NAME_STEM=4_1_cts
	$(call stage_report,4_cts.odb,4_cts.sdc,cts)
	cp $(ORFS_RESULTS)/4_cts.def $(RUN)/cts.def
	cp $(ORFS_RESULTS)/4_cts.sdc $(RUN)/cts.sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
GRT_DB := $(RUN)/grt.odb
GRT_INPUTS = $(CTS_DB) $(RUN)/cts.sdc $(FLOW_CONFIG) flow/route.tcl flow/report_stage.tcl flow/report_clock.tcl tools/flow.mk

grt: $(GRT_DB)

$(RUN)/stamps/grt.key: $(CTS_DB) FORCE
	$(call stamp,$@,$(GRT_INPUTS),$(STAGE_VERSION))

$(GRT_DB): $(RUN)/stamps/grt.key
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	cp $(CTS_DB) $(ORFS_RESULTS)/4_cts.odb
	cp $(RUN)/cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/route.tcl) RUN_LOG_NAME_STEM=5_1_grt
	$(call stage_report,5_1_grt.odb,5_1_grt.sdc,grt)
	cp $(ORFS_RESULTS)/5_1_grt.def $(RUN)/grt.def
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(RUN)/grt.sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE AND FILL
# The flow's own detailed-route and fill steps, on the global routes of grt.odb.
ROUTED_DB := $(RUN)/route.odb
ROUTE_INPUTS = $(GRT_DB) $(RUN)/grt.sdc $(FLOW_CONFIG) flow/write_def.tcl flow/report_stage.tcl flow/report_clock.tcl tools/flow.mk

route: $(ROUTED_DB)

$(RUN)/stamps/route.key: $(GRT_DB) FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(STAGE_VERSION))

$(ROUTED_DB): $(RUN)/stamps/route.key
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	cp $(GRT_DB) $(ORFS_RESULTS)/5_1_grt.odb
	cp $(RUN)/grt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=5_4_def \
	  DEF_DB=5_route.odb DEF_FILE=$(abspath $(RUN)/route.def)
	$(call stage_report,5_route.odb,5_route.sdc,route)
	cp $(ORFS_RESULTS)/5_route.sdc $(RUN)/route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# ECO ON THE ROUTED DESIGN
# Hold repair on extracted parasitics, with the changed nets routed again; with nothing to
# repair it passes the routed design on unchanged.
ECO_DB := $(RUN)/eco.odb
ECO_INPUTS = $(ROUTED_DB) $(RUN)/route.sdc $(FLOW_CONFIG) flow/eco.tcl flow/report_stage.tcl flow/report_clock.tcl tools/flow.mk

eco: $(ECO_DB)

$(RUN)/stamps/eco.key: $(ROUTED_DB) FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(STAGE_VERSION))

$(ECO_DB): $(RUN)/stamps/eco.key
	rm -f $(ORFS_RESULTS)/5_5_* $(ORFS_RESULTS)/6_*
	cp $(ROUTED_DB) $(ORFS_RESULTS)/5_route.odb
	cp $(RUN)/route.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco
	$(call stage_report,5_5_eco.odb,5_5_eco.sdc,eco)
	cp $(ORFS_RESULTS)/5_5_eco.def $(RUN)/eco.def
	cp $(ORFS_RESULTS)/5_5_eco.sdc $(RUN)/eco.sdc
	cp $(ORFS_RESULTS)/5_5_eco.odb $@

# FINAL VIEWS AND GDS
# The GDS merges the cells' layouts; the fakeram and fakeregfile macros have none and stay
# empty (GDS_ALLOW_EMPTY).
FINAL_DB := $(RUN)/final.odb
FINAL_INPUTS = $(ECO_DB) $(RUN)/eco.sdc $(FLOW_CONFIG) flow/final.tcl tools/flow.mk

final: $(RUN)/final.gds

$(RUN)/stamps/final.key: $(ECO_DB) FORCE
	$(call stamp,$@,$(FINAL_INPUTS),$(STAGE_VERSION))

$(FINAL_DB): $(RUN)/stamps/final.key
	rm -f $(ORFS_RESULTS)/6_*
	cp $(ECO_DB) $(ORFS_RESULTS)/5_route.odb
	cp $(RUN)/eco.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_report \
	  FINAL_REPORT=$(abspath $(RUN)/reports/final_timing.txt)
	cp $(ORFS_RESULTS)/6_final.def $(RUN)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(RUN)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(RUN)/final.sdc
	cp $(ORFS_RESULTS)/6_final.spef $(RUN)/final.spef
	cp $(ORFS_RESULTS)/6_final.odb $@

$(RUN)/final.gds: $(FINAL_DB)
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# SIGN-OFF
# A whole run takes up to 40 minutes and 36 GB: one at a time. The quick run keeps its own
# folder, since every run empties its folder first.
# RELEASE=1 runs it with the release bars, where nothing may be open.
signoff-run: $(RUN)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(if $(RELEASE),--release)

signoff-quick: $(RUN)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff_quick

# PICTURE OF THE ROUTED DESIGN
route-image: $(RUN)/final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RUN)/final.def IMAGE_FILE=doc/layout.png \
	  IMAGE_ROUTING=1 $(IMAGE_TOOL) -exit -no_init -gui scripts/layout_image.tcl > $(RUN)/reports/route_image.log 2>&1 \
	  || { tail $(RUN)/reports/route_image.log; exit 1; }

# SETUP ENDPOINTS OF THE PLACED DESIGN
# Every endpoint under ENDPOINT_SLACK_MAX ps, for the class table of a run record.
ENDPOINT_SLACK_MAX ?= 0
.PHONY: place-endpoints
place-endpoints: $(PLACED_DB)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_endpoints.tcl) RUN_LOG_NAME_STEM=3_9_endpoints \
	  ENDPOINT_DB=3_6_place_repair_timing.odb ENDPOINT_SDC=3_place.sdc ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) \
	  ENDPOINT_REPORT=$(abspath $(RUN)/reports/place_endpoints.tsv)
