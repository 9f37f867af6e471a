# SIMULATOR RUNS OF OUR OWN CHECKS
POPPY ?= poppy
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := $(wildcard tb/models/*.v)

.PHONY: reset-x
reset-x:
	@mkdir -p $(BUILD)/reset_x
	cd $(BUILD)/reset_x && $(POPPY) sim --top reset_x_tb -nospecify \
	  $(abspath tests/reset_x/reset_x_tb.sv) $(abspath $(RTL_FILES)) $(abspath $(MACRO_MODELS)) $(CELL_MODELS) \
	  > run.log 2>&1 ; status=$$? ; tail -3 run.log ; \
	  grep -q "RESET-X PASS" run.log && [ $$status -eq 0 ]

# LAYOUT SNAPSHOT
# The routed design, which sign-off judges, wherever it exists, else the placed one. A date
# can't choose between them: a rerun placement is newer than the routed design built from an
# identical one. Every check reads one copy, so that a layout written meanwhile cannot mix
# two designs.
FINAL_DEF ?= $(RUN)/final.def
FINAL_SPEF ?= $(RUN)/final.spef
ifeq ($(origin LAYOUT_DEF),undefined)
LAYOUT_DEF := $(firstword $(wildcard $(FINAL_DEF)) $(RUN)/placed.def)
endif
ifeq ($(origin LAYOUT_SPEF),undefined)
LAYOUT_SPEF := $(if $(filter $(FINAL_DEF),$(LAYOUT_DEF)),$(shell [ -f $(FINAL_SPEF) ] && [ ! $(FINAL_DEF) -nt $(FINAL_SPEF) ] && echo $(FINAL_SPEF)))
endif
CHECKS := $(BUILD)/checks
LAYOUT_NOTE := $(CHECKS)/layout.txt
SNAPSHOT_DEF := $(CHECKS)/layout.def
SNAPSHOT_SPEF := $(CHECKS)/layout.spef
LAYOUT_NETLIST := $(CHECKS)/dpd_lse.v

$(LAYOUT_NOTE): FORCE
	@mkdir -p $(CHECKS)
	@if [ ! -f $(LAYOUT_DEF) ]; then echo "no layout: $(LAYOUT_DEF)"; exit 1; fi
	@{ echo "layout: $(LAYOUT_DEF), written $$(date -r $(LAYOUT_DEF) '+%F %T')"; \
	  if [ -n "$(LAYOUT_SPEF)" ]; then echo "parasitics: $(LAYOUT_SPEF), written $$(date -r $(LAYOUT_SPEF) '+%F %T')"; \
	  else echo "parasitics: none extracted"; fi; } > $@.new
	@if cmp -s $@.new $@ && cmp -s $(LAYOUT_DEF) $(SNAPSHOT_DEF); then rm $@.new; else \
	  cp $(LAYOUT_DEF) $(SNAPSHOT_DEF); rm -f $(SNAPSHOT_SPEF); \
	  if [ -n "$(LAYOUT_SPEF)" ]; then cp $(LAYOUT_SPEF) $(SNAPSHOT_SPEF); fi; mv $@.new $@; fi
	@cat $@

$(LAYOUT_NETLIST): $(LAYOUT_NOTE) scripts/write_netlist.tcl
	NETLIST_DEF=$(SNAPSHOT_DEF) NETLIST_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_TOOL) -exit -no_init scripts/write_netlist.tcl > $(CHECKS)/netlist.log 2>&1 \
	  || { tail $(CHECKS)/netlist.log; rm -f $@; exit 1; }

# CELL MODELS
STDCELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(CHECKS)/cells
SIM_CELL_MODELS := $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,R L SL,$(SIM_CELLS)/cells_$(kind)_$(flavour).v)) \
  $(SIM_CELLS)/cells_primitives.v

$(SIM_CELLS)/cells_primitives.v: scripts/sim_cells.py
	python3 scripts/sim_cells.py $(STDCELL_MODELS) $(SIM_CELLS)

# FOUR-STATE RESET OF THE FINAL NETLIST
# The reset bench on the layout's netlist with the kit's cell models, every register unknown
# at the start. Both resets are low from time 0 while both clocks run, as the integration notes
# ask at power-up, and are released core first and then fabric first. Every read must complete
# OKAY with its reset value; CONFIG holds K and E of the design's NUM_BASIS. scan_out is left
# out: in functional mode it follows the last flop of each chain, which may be a data register
# without reset.
RESET_X_NETLIST_DIR = $(CHECKS)/reset_x
RESET_X_CONFIG ?= 1405
RESET_X_ORDERS := core_first fabric_first

.PHONY: reset-x-netlist
reset-x-netlist: $(LAYOUT_NETLIST) $(SIM_CELLS)/cells_primitives.v
	@status=0 ; for order in $(RESET_X_ORDERS); do \
	  folder=$(RESET_X_NETLIST_DIR)/$$order ; mkdir -p $$folder ; \
	  ( cd $$folder && $(POPPY) sim --top reset_x_tb -nospecify --threads $(THREADS) \
	    $(abspath tests/reset_x/reset_x_tb.sv $(LAYOUT_NETLIST) $(MACRO_MODELS) $(SIM_CELL_MODELS)) \
	    +powerup +values +no_scan_out +config=$(RESET_X_CONFIG) +$$order > run.log 2>&1 ) ; code=$$? ; \
	  echo "$$order:" ; grep "^UNKNOWN\|^WRONG\|^TIMEOUT" $$folder/run.log | head -4 ; grep "RESET-X" $$folder/run.log | tail -1 ; \
	  if ! grep -q "RESET-X PASS" $$folder/run.log || [ $$code -ne 0 ]; then status=1; fi ; \
	done ; exit $$status

# SCAN FLUSH
# scan_flush NETLIST,FOLDER: trace the chains, write the shift bench, run it
SCAN_DIR := $(CHECKS)/scan
define scan_flush
	@mkdir -p $(2)
	python3 scripts/scan_flush.py $(1) --bench $(2)/scan_flush_tb.sv > $(2)/chains.txt ; status=$$? ; \
	  cat $(2)/chains.txt ; exit $$status
	$(call scan_sim,$(2)/scan_flush_tb.sv,$(1),$(2))
endef

# scan_sim BENCH,NETLIST,FOLDER
define scan_sim
	cd $(3) && $(POPPY) sim --top scan_flush_tb -nospecify --threads $(THREADS) \
	  $(abspath $(1) $(2) $(MACRO_MODELS) $(SIM_CELL_MODELS)) > run.log 2>&1 ; status=$$? ; \
	  grep " out at shift \|rror:\|^ERROR" run.log | head -8 ; grep " flops, \|SCAN FLUSH" run.log ; \
	  grep -q "SCAN FLUSH PASS" run.log && [ $$status -eq 0 ]
endef

.PHONY: scan-flush scan-flush-test
scan-flush: $(LAYOUT_NETLIST) $(SIM_CELLS)/cells_primitives.v
	$(call scan_flush,$(LAYOUT_NETLIST),$(SCAN_DIR))

# Each case damages a copy of the netlist. The check must then fail, and so must the shift
# bench of the undamaged netlist run on the copy.
scan-flush-test: scan-flush
	@for case in tests/cases/scan_flush/*.sed; do \
	  folder=$(SCAN_DIR)/$$(basename $$case .sed); mkdir -p $$folder; \
	  sed -f $$case $(LAYOUT_NETLIST) > $$folder/dpd_lse.v; \
	  if cmp -s $(LAYOUT_NETLIST) $$folder/dpd_lse.v; then echo "$$case changes nothing"; exit 1; fi; \
	  if python3 scripts/scan_flush.py $$folder/dpd_lse.v --bench $$folder/scan_flush_tb.sv > $$folder/chains.txt \
	     && ( $(call scan_sim,$$folder/scan_flush_tb.sv,$$folder/dpd_lse.v,$$folder) ) > $$folder/check.txt 2>&1; then \
	    echo "$$case: scan-flush passed a damaged netlist"; exit 1; fi; \
	  echo "$$case: scan-flush fails as it should"; grep -hs "FAIL" $$folder/chains.txt $$folder/check.txt | head -4; \
	  if ( $(call scan_sim,$(SCAN_DIR)/scan_flush_tb.sv,$$folder/dpd_lse.v,$$folder) ) > $$folder/good_bench.txt 2>&1; then \
	    echo "$$case: the shift bench passed a damaged netlist"; exit 1; fi; \
	  echo "$$case: the shift bench of the undamaged netlist fails as it should"; \
	  grep "FAIL\|errors" $$folder/good_bench.txt | grep -v " 0 errors" | tail -4; \
	done

# POWER RATIO
# Each window comes from a whole run of the bench on the netlist, which must pass. A second
# run records the activity of that window alone, and the power tool reads it in a session of
# its own, so that no pin keeps the activity of the other window.
POWER_DIR := $(CHECKS)/power
POWER_CORNER ?= TT
POWER_SCOPE ?= power_tb/bench/dut
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
# POWER_START gives registers without a reset a start state where a release needs one.
POWER_START ?=
POWER_SIM = $(POPPY) sim --top power_tb -nospecify --threads $(THREADS) $(POWER_START) tests/power/power_tb.sv $(BENCH_FILES) \
  $(LAYOUT_NETLIST) $(MACRO_MODELS) $(SIM_CELL_MODELS)
# power_report WINDOW,SAIF,SCOPE
power_report = PLATFORM_DIR=$(PLATFORM_DIR) POWER_CORNER=$(POWER_CORNER) POWER_DEF=$(SNAPSHOT_DEF) \
  POWER_SPEF=$(wildcard $(SNAPSHOT_SPEF)) POWER_SDC=$(CONSTRAINTS) \
  POWER_WINDOW=$(1) POWER_SAIF=$(2) POWER_SCOPE=$(3) \
  $(IMAGE_TOOL) -exit -no_init -threads $(THREADS) scripts/power_window.tcl
POWER_RATIO = python3 scripts/power_ratio.py ratio --workload-window $(POWER_DIR)/workload.window \
  --idle-window $(POWER_DIR)/idle.window --layout $(LAYOUT_NOTE) --config $(SIGNOFF_CONFIG)

.PHONY: power-ratio power-ratio-test
.PRECIOUS: $(POWER_DIR)/%.saif
power-ratio: $(POWER_DIR)/workload.power $(POWER_DIR)/idle.power
	$(POWER_RATIO) $^

$(POWER_DIR)/%.saif: $(LAYOUT_NETLIST) $(SIM_CELLS)/cells_primitives.v tests/power/power_tb.sv $(BENCH_FILES) \
    $(MACRO_MODELS) scripts/power_ratio.py
	@mkdir -p $(POWER_DIR)
	run="$$(python3 scripts/power_ratio.py plusargs $* --design $(DESIGN_JSON))" && \
	  $(POWER_SIM) $$run > $(POWER_DIR)/$*_whole.log 2>&1 ; tail -2 $(POWER_DIR)/$*_whole.log
	python3 scripts/power_ratio.py window $(POWER_DIR)/$*_whole.log $* > $(POWER_DIR)/$*.window
	run="$$(python3 scripts/power_ratio.py plusargs $* --design $(DESIGN_JSON))" && set -- $$(cat $(POWER_DIR)/$*.window) && \
	  $(POWER_SIM) $$run +power_end_ns=$$2 --activity $(POWER_DIR)/$*_nets.saif \
	  --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$1 > $(POWER_DIR)/$*_window.log 2>&1 ; \
	  tail -1 $(POWER_DIR)/$*_window.log
	python3 scripts/power_ratio.py ended $(POWER_DIR)/$*_window.log $(POWER_DIR)/$*_whole.log
	python3 scripts/power_ratio.py pins $(LAYOUT_NETLIST) $(POWER_DIR)/$*_nets.saif $@ --scope $(POWER_SCOPE)

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif $(LAYOUT_NOTE) scripts/power_window.tcl
	$(call power_report,$*,$<,$(POWER_SCOPE)) > $@.log 2>&1 || { tail $@.log; exit 1; }
	mv $@.log $@

# Bad inputs that must fail: idle activity read at the wrong scope, and the two windows swapped.
power-ratio-test: $(POWER_DIR)/workload.power $(POWER_DIR)/idle.power
	$(call power_report,idle,$(POWER_DIR)/idle.saif,power_tb/bench) > $(POWER_DIR)/wrong_scope.power 2>&1
	@if $(POWER_RATIO) $(POWER_DIR)/workload.power $(POWER_DIR)/wrong_scope.power; then \
	  echo "power-ratio passed activity read at the wrong scope"; exit 1; fi
	@echo "wrong scope: power-ratio fails as it should"
	sed 's/^POWER window workload/POWER window idle/' $(POWER_DIR)/workload.power > $(POWER_DIR)/swapped_idle.power
	sed 's/^POWER window idle/POWER window workload/' $(POWER_DIR)/idle.power > $(POWER_DIR)/swapped_workload.power
	@if $(POWER_RATIO) $(POWER_DIR)/swapped_workload.power $(POWER_DIR)/swapped_idle.power; then \
	  echo "power-ratio passed swapped windows"; exit 1; fi
	@echo "swapped windows: power-ratio fails as it should"

# FAB_STATUS AFTER A FABRIC RESET
# The bench runs on release 1.1's sources and on the grade's, and both must pass.
FAB_STATUS_DIR := $(BUILD)/fab_status
FAB_STATUS_BENCH := tests/fab_status/fab_status_tb.sv

# fab_status_sim RTL_FILES,FOLDER
define fab_status_sim
	mkdir -p $(2) && cd $(2) && $(POPPY) sim --top fab_status_tb -nospecify \
	  $(abspath $(FAB_STATUS_BENCH) $(1) $(MACRO_MODELS)) $(CELL_MODELS) > run.log 2>&1 ; status=$$? ; \
	  grep "^FAIL\|rror" run.log | head -6 ; grep "FAB-STATUS" run.log | tail -1 ; \
	  grep -q "^FAB-STATUS PASS" run.log && ! grep -q "^FAB-STATUS FAIL" run.log && [ $$status -eq 0 ]
endef

.PHONY: fab-status fab-status-test
fab-status: eco-sources grade-sources
	@status=0 ; \
	echo "release 1.1:" ; ( $(call fab_status_sim,$(ECO_RTL_FILES),$(FAB_STATUS_DIR)/release_1.1) ) || status=1 ; \
	echo "grade:" ; ( $(call fab_status_sim,$(GRADE_RTL_FILES),$(FAB_STATUS_DIR)/grade) ) || status=1 ; \
	exit $$status

# Each case folder holds one sed script for each module it damages, applied to a copy of
# release 1.1's module of that name. The bench must then fail.
fab-status-test: fab-status
	@for case in tests/cases/fab_status/*/; do \
	  name=$$(basename $$case) ; folder=$(FAB_STATUS_DIR)/$$name ; \
	  rm -rf $$folder ; mkdir -p $$folder ; cp -r $(ECO_SRC)/rtl $$folder/ ; \
	  for script in $$case*.sed; do \
	    module=$$(basename $$script .sed) ; \
	    sed -f $$script $(ECO_SRC)/rtl/$$module.v > $$folder/rtl/$$module.v ; \
	    if cmp -s $(ECO_SRC)/rtl/$$module.v $$folder/rtl/$$module.v; then echo "$$script changes nothing"; exit 1; fi ; \
	  done ; \
	  if ( $(call fab_status_sim,$(addprefix $$folder/,$(RTL_FILES)),$$folder) ) > $$folder/check.txt 2>&1; then \
	    echo "$$name: the bench passed a damaged copy"; exit 1; fi ; \
	  if ! grep -q "^FAIL" $$folder/run.log; then echo "$$name: the bench did not run its checks"; cat $$folder/check.txt; exit 1; fi ; \
	  echo "$$name: the bench fails as it should" ; head -4 $$folder/check.txt ; \
	done

# BASIS GENERATOR AT THE ROUNDING STEPS OF g
# The bench runs at K = 3, 4 and 5 on release 1.1's basis generator and on the grade's, and
# every run must pass.
BASIS_ROUND_DIR := $(BUILD)/basis_round
BASIS_ROUND_BENCH := tests/unit/basis_round/tb_basis_round.sv
BASIS_ROUND_K := 3 4 5

# basis_round_sim BASIS_GEN,K,FOLDER
define basis_round_sim
	source=$$(realpath $(1)) && mkdir -p $(3) && \
	  python3 tests/unit/basis_round/boundary_samples.py $(3) --num-basis $(2) > $(3)/samples.txt \
	  || { echo "no samples for $(3)"; cat $(3)/samples.txt; exit 1; } ; \
	cd $(3) && $(POPPY) sim --top tb_basis_round -G NUM_BASIS=$(2) $(abspath $(BASIS_ROUND_BENCH)) $$source \
	  > run.log 2>&1 ; status=$$? ; \
	  grep "^FAIL\|rror" run.log | head -6 ; grep "BASIS-ROUND" run.log | tail -1 ; \
	  grep -q "^BASIS-ROUND PASS" run.log && [ $$status -eq 0 ]
endef

.PHONY: basis-round basis-round-test
basis-round: eco-sources grade-sources
	@status=0 ; \
	for k in $(BASIS_ROUND_K); do \
	  echo "release 1.1, K = $$k:" ; \
	  ( $(call basis_round_sim,$(ECO_SRC)/rtl/basis_gen.v,$$k,$(BASIS_ROUND_DIR)/release_1.1/k$$k) ) || status=1 ; \
	  echo "grade, K = $$k:" ; \
	  ( $(call basis_round_sim,$(GRADE_SRC)/rtl/basis_gen.v,$$k,$(BASIS_ROUND_DIR)/grade/k$$k) ) || status=1 ; \
	done ; \
	exit $$status

# Each case is a sed script applied to a copy of the grade's basis generator. The bench must
# then fail at every K, with failing outputs of its own rather than a build error.
basis-round-test: basis-round
	@for case in tests/cases/basis_round/*.sed; do \
	  name=$$(basename $$case .sed) ; folder=$(BASIS_ROUND_DIR)/$$name ; \
	  rm -rf $$folder ; mkdir -p $$folder ; \
	  sed -f $$case $(GRADE_SRC)/rtl/basis_gen.v > $$folder/basis_gen.v ; \
	  if cmp -s $(GRADE_SRC)/rtl/basis_gen.v $$folder/basis_gen.v; then echo "$$case changes nothing"; exit 1; fi ; \
	  for k in $(BASIS_ROUND_K); do \
	    if ( $(call basis_round_sim,$$folder/basis_gen.v,$$k,$$folder/k$$k) ) > $$folder/k$$k.txt 2>&1; then \
	      echo "$$name, K = $$k: the bench passed a damaged copy"; exit 1; fi ; \
	    if ! grep -q "^FAIL frame" $$folder/k$$k/run.log; then \
	      echo "$$name, K = $$k: the bench did not run its checks"; cat $$folder/k$$k.txt; exit 1; fi ; \
	    echo "$$name, K = $$k: the bench fails as it should" ; head -3 $$folder/k$$k.txt ; tail -1 $$folder/k$$k.txt ; \
	  done ; \
	done

# BASIS AND FFT GATES AFTER AN ABORT
# The bench runs at K = 3, 4 and 5 on release 1.1's sources and on the grade's, and every run must pass.
ABORT_FLUSH_DIR := $(BUILD)/abort_flush
ABORT_FLUSH_BENCH := tests/unit/abort_flush/tb_abort_flush.sv tests/unit/abort_flush/abort_flush_probe.sv
ABORT_FLUSH_K := 3 4 5

# abort_flush_sim RTL_FILES,K,FOLDER
define abort_flush_sim
	sources=$$(realpath $(ABORT_FLUSH_BENCH) $(1) $(MACRO_MODELS) $(CELL_MODELS)) && mkdir -p $(3) && cd $(3) && \
	  $(POPPY) sim --top tb_abort_flush -G NUM_BASIS=$(2) -nospecify $$sources > run.log 2>&1 ; status=$$? ; \
	  grep "^FAIL\|rror" run.log | head -6 ; grep "^gate rule\|^ABORT-FLUSH" run.log | tail -2 ; \
	  grep -q "^ABORT-FLUSH PASS" run.log && [ $$status -eq 0 ]
endef

.PHONY: abort-flush abort-flush-test
abort-flush: eco-sources grade-sources
	@status=0 ; \
	for k in $(ABORT_FLUSH_K); do \
	  echo "release 1.1, K = $$k:" ; \
	  ( $(call abort_flush_sim,$(ECO_RTL_FILES),$$k,$(ABORT_FLUSH_DIR)/release_1.1/k$$k) ) || status=1 ; \
	  echo "grade, K = $$k:" ; \
	  ( $(call abort_flush_sim,$(GRADE_RTL_FILES),$$k,$(ABORT_FLUSH_DIR)/grade/k$$k) ) || status=1 ; \
	done ; \
	exit $$status

# Each case is a sed script applied to the sequencer in a copy of the grade's RTL. The bench must then
# fail at every K, on its checks of the gates rather than on a build error.
abort-flush-test: abort-flush
	@for case in tests/cases/abort_flush/*.sed; do \
	  name=$$(basename $$case .sed) ; folder=$(ABORT_FLUSH_DIR)/$$name ; \
	  rm -rf $$folder ; mkdir -p $$folder ; cp -r $(GRADE_SRC)/rtl $$folder/ ; \
	  sed -f $$case $(GRADE_SRC)/rtl/sequencer.v > $$folder/rtl/sequencer.v ; \
	  if cmp -s $(GRADE_SRC)/rtl/sequencer.v $$folder/rtl/sequencer.v; then echo "$$case changes nothing"; exit 1; fi ; \
	  for k in $(ABORT_FLUSH_K); do \
	    if ( $(call abort_flush_sim,$(addprefix $$folder/,$(RTL_FILES)),$$k,$$folder/k$$k) ) > $$folder/k$$k.txt 2>&1; then \
	      echo "$$name, K = $$k: the bench passed a damaged copy"; exit 1; fi ; \
	    if ! grep -q "^FAIL abort at edge" $$folder/k$$k/run.log; then \
	      echo "$$name, K = $$k: the bench did not run its checks"; cat $$folder/k$$k.txt; exit 1; fi ; \
	    echo "$$name, K = $$k: the bench fails as it should" ; head -2 $$folder/k$$k.txt ; tail -2 $$folder/k$$k.txt ; \
	  done ; \
	done
