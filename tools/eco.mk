# FUNCTIONAL ECO OF RELEASE 1.1
# The frozen release's sources stay as they are. The patches in eco/ are applied to copies,
# and the ECO's stages start from the routed database that make rebuilds for release 1.0.
ECO := $(BUILD)/eco
ECO_BASE := $(RUN)
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SDC := $(ECO_SRC)/constraints/dpd_lse.sdc
ECO_ORFS_RESULTS := $(ECO)/orfs/results/asap7/dpd_lse/base
ECO_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO)/orfs) RTL_FILES="$(abspath $(ECO_RTL_FILES))"
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

ECO_LIBS = $(foreach kind,AO INVBUF OA SIMPLE,$(foreach flavour,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(flavour)_SS_nldm_*.lib.gz)))

.PHONY: eco-sources eco-synth eco-cones eco-edit eco-place eco-hold eco-route eco-final eco-layout

# PATCHED SOURCES
$(ECO)/stamps/sources.key: FORCE
	$(call stamp,$@,$(RTL_FILES) tb/dpd_lse_tb.sv tb/clock_gate_watch.sv constraints/dpd_lse.sdc $(ECO_PATCHES),sources)

$(ECO_SRC)/done: $(ECO)/stamps/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/done

# SYNTHESIS OF THE PATCHED RTL
ECO_SYNTH := $(ECO)/synth/dpd_lse.v

eco-synth: $(ECO_SYNTH)

$(ECO)/stamps/synth.key: $(ECO_SRC)/done FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) $(ECO_SDC) tools/synth.tcl,$(shell $(SYNTH_TOOL) --version) $(THREADS))

$(ECO_SYNTH): $(ECO)/stamps/synth.key
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl $(ECO)/synth $(ECO_SDC) $(ECO_RTL_FILES) > $(ECO)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth/synth.log; exit 1; }

# CONES OF THE CHANGED REGISTERS
ECO_CONES := $(ECO)/cones.tcl

eco-cones: $(ECO_CONES)

$(ECO_CONES): $(ECO_SYNTH) $(SYNTH_NETLIST) eco/cones.py scripts/netlist.py
	python3 eco/cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --lib ,$(ECO_LIBS)) --module u_bridge --out $@ --summary $(ECO)/cones.txt

# STAGES ON THE ROUTED DATABASE
# Each stage reads the one before and saves its own database.
ECO_STAGE = $(PNR_TOOL) -exit -no_init -threads $(THREADS)
ECO_START := $(ECO_BASE)/final.odb

eco-edit: $(ECO)/edit.odb

$(ECO)/edit.odb: $(ECO_START) $(ECO_CONES) eco/edit.tcl
	ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES) ECO_REPORT=$(ECO)/edit.txt ECO_NETS=$(ECO)/edit_nets.txt \
	  ECO_OUT=$@ $(ECO_STAGE) eco/edit.tcl > $(ECO)/edit.log 2>&1 || { tail -20 $(ECO)/edit.log; exit 1; }
	tail -1 $(ECO)/edit.log

eco-place: $(ECO)/place.odb

$(ECO)/place.odb: $(ECO)/edit.odb eco/place.tcl
	ECO_IN=$< ECO_REPORT=$(ECO)/place.txt ECO_OUT=$@ $(ECO_STAGE) eco/place.tcl > $(ECO)/place.log 2>&1 \
	  || { tail -20 $(ECO)/place.log; exit 1; }
	tail -1 $(ECO)/place.log

# Hold on the new paths, on estimated wires, with every other cell and net held. Estimated
# wires read 10.2 ps of hold slack on rst_fab_n into the new flush synchronizer where the
# extracted routes gave 2.6 ps, so the new paths are repaired to 15 ps.
ECO_NEW_HOLD_MARGIN := 15

eco-hold: $(ECO)/hold.odb

$(ECO)/hold.odb: $(ECO)/place.odb $(ECO_SRC)/done eco/hold.tcl eco/fill_place.tcl tools/eco.mk
	rm -rf $(ECO)/orfs
	mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO)/place.odb $(ECO_ORFS_RESULTS)/eco_place.odb
	cp $(ECO_BASE)/final.sdc $(ECO_ORFS_RESULTS)/eco_place.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/hold.tcl) RUN_LOG_NAME_STEM=eco_hold \
	  ECO_SDC=$(abspath $(ECO_SDC)) ECO_EDITS=$(abspath $(ECO)/edit.txt) ECO_NETS=$(abspath $(ECO)/edit_nets.txt) \
	  ECO_NETS_OUT=$(abspath $(ECO)/hold_nets.txt) ECO_REPORT=$(abspath $(ECO)/hold.txt) ECO_HOLD_MARGIN=$(ECO_NEW_HOLD_MARGIN) \
	  > $(ECO)/hold.log 2>&1 || { tail -20 $(ECO)/hold.log; exit 1; }
	grep "eco hold" $(ECO)/hold.log
	cp $(ECO_ORFS_RESULTS)/eco_hold.odb $@

eco-route: $(ECO)/route.odb

$(ECO)/route.odb: $(ECO)/hold.odb $(ECO_SRC)/done eco/route.tcl
	cp $(ECO)/hold.odb $(ECO_ORFS_RESULTS)/eco_hold.odb
	cp $(ECO_BASE)/final.sdc $(ECO_ORFS_RESULTS)/eco_hold.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=eco_route \
	  ECO_SDC=$(abspath $(ECO_SDC)) ECO_NETS=$(abspath $(ECO)/hold_nets.txt) \
	  > $(ECO)/route.log 2>&1 || { tail -20 $(ECO)/route.log; exit 1; }
	grep "eco route" $(ECO)/route.log
	cp $(ECO_ORFS_RESULTS)/eco_route.sdc $(ECO)/route.sdc
	cp $(ECO_ORFS_RESULTS)/eco_route.odb $@

# FINAL VIEWS AND GDS
# The frozen release's final step, on the ECO's routed database.
eco-final: $(ECO)/final.gds

$(ECO)/final.odb: $(ECO)/route.odb flow/final.tcl
	rm -f $(ECO_ORFS_RESULTS)/6_*
	cp $(ECO)/route.odb $(ECO_ORFS_RESULTS)/5_route.odb
	cp $(ECO)/route.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/final.tcl) RUN_LOG_NAME_STEM=6_report \
	  FINAL_REPORT=$(abspath $(ECO)/final_timing.txt)
	cp $(ECO_ORFS_RESULTS)/6_final.def $(ECO)/final.def
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO)/final.v
	cp $(ECO_ORFS_RESULTS)/6_final.sdc $(ECO)/final.sdc
	cp $(ECO_ORFS_RESULTS)/6_final.spef $(ECO)/final.spef
	cp $(ECO_ORFS_RESULTS)/6_final.odb $@

$(ECO)/final.gds: $(ECO)/final.odb
	$(ECO_ORFS) do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

eco-layout: $(ECO)/final.gds

# SIGN-OFF OF THE ECO
ECO_SIGNOFF := signoff/dpd_lse_eco.toml

.PHONY: eco-signoff-run eco-own-checks eco-bench-ci
eco-signoff-run: $(ECO)/final.gds
	signoff run $(ECO_SIGNOFF) $(if $(RELEASE),--release)

# The sources' checks for CI, with the patched RTL and testbench.
eco-bench-ci: $(ECO_SRC)/done
	signoff run $(ECO_SIGNOFF) --only design,bench --out $(BUILD)/signoff_eco_ci

# OWN CHECKS ON THE ECO LAYOUT
# The checks of the frozen release, on the ECO's final layout and the patched sources. Sub-makes
# get a build folder of their own, so that nothing of the release 1.0 build is touched.
ECO_CHECKS_BUILD := $(ECO)/own
ECO_LAYOUT = BUILD=$(ECO_CHECKS_BUILD) LAYOUT_DEF=$(ECO)/final.def LAYOUT_SPEF=$(ECO)/final.spef \
  RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES=$(ECO_SRC)/tb/dpd_lse_tb.sv
# eco-equivalence-final-test is left out while the proof it damages stays undecided (tb/pending):
# a changed netlist would fail it by its budget alone.
ECO_OWN_CHECKS := eco-equivalence-final eco-reset-x eco-latency eco-slvt \
  eco-check-floorplan eco-scan-flush eco-scan-flush-test eco-power-ratio eco-power-ratio-test
.PHONY: $(ECO_OWN_CHECKS)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)"

# The final netlist against the patched RTL, with the hints of the patched synthesis. The
# target has no prerequisites, so that its own RUN and RTL_FILES reach no rule of the release
# 1.0 build; make eco-layout comes first.
eco-equivalence-final: RUN = $(ECO)
eco-equivalence-final: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence-final:
	@test -f $(ECO)/final.odb || { echo "no ECO layout: make eco-layout first"; exit 1; }
	cp $(ECO_BASE)/floorplan.mk $(ECO)/floorplan.mk
	$(call proof,$(ECO)/eqcheck_final,$(ECO)/final.odb,final)

eco-equivalence-final-test:
	@test -f $(ECO)/eqcheck_final/net/final.v || { echo "no proof of the ECO netlist: make eco-equivalence-final first"; exit 1; }
	@for case in tests/cases/equivalence/*.sed; do \
	  folder=$(ECO)/eqcheck_bad/$$(basename $$case .sed); rm -rf $$folder; mkdir -p $$folder/net; \
	  cp -r $(ECO)/eqcheck_final/ref $(ECO)/eqcheck_final/hints $(ECO)/eqcheck_final/job.yaml $$folder/; \
	  sed -f $$case $(ECO)/eqcheck_final/net/final.v > $$folder/net/final.v; \
	  if cmp -s $(ECO)/eqcheck_final/net/final.v $$folder/net/final.v; then echo "$$case changes nothing"; exit 1; fi; \
	  if ( $(call proof_run,$$folder) ); then echo "$$case: the proof passed a changed netlist"; exit 1; fi; \
	  echo "$$case: the proof fails as it should"; \
	done

eco-reset-x: $(ECO_SRC)/done
	$(MAKE) --no-print-directory reset-x $(ECO_LAYOUT)

eco-latency: $(ECO_SRC)/done
	BUILD_DIR=$(abspath $(ECO_CHECKS_BUILD))/latency RTL_DIR=$(abspath $(ECO_SRC))/rtl \
	  TB_FILE=$(abspath $(ECO_SRC))/tb/dpd_lse_tb.sv scripts/measure_latency

eco-slvt: $(ECO)/final.gds
	$(MAKE) --no-print-directory $(ECO_LAYOUT) $(ECO_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_slvt.py $(ECO_CHECKS_BUILD)/checks/dpd_lse.v
	python3 scripts/check_gating.py $(ECO_CHECKS_BUILD)/checks/dpd_lse.v

eco-check-floorplan: $(ECO)/final.gds
	@mkdir -p $(ECO_CHECKS_BUILD)
	CHECK_DEF=$(ECO)/final.def $(CHECK_FLOORPLAN) > $(ECO_CHECKS_BUILD)/check_floorplan.txt 2>&1 \
	  || { grep "FAIL\|Error" $(ECO_CHECKS_BUILD)/check_floorplan.txt; exit 1; }
	grep "^ok\|chain\|check_floorplan" $(ECO_CHECKS_BUILD)/check_floorplan.txt

eco-scan-flush eco-scan-flush-test eco-power-ratio eco-power-ratio-test: $(ECO)/final.gds $(ECO_SRC)/done
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_LAYOUT)

# HAND-OFF VIEWS OF RELEASE 1.1
# The release's view rules, on the ECO's final layout and its own signed-off run, in a build
# folder of their own.
ECO_VIEWS = RTL_DIR=$(abspath $(ECO_SRC))/rtl TB_FILE=$(abspath $(ECO_SRC))/tb/dpd_lse_tb.sv \
  $(MAKE) --no-print-directory $(ECO_LAYOUT) RUN=$(ECO) VIEWS=$(ECO)/views VIEW_WORK=$(ECO)/views_work \
  SIGNED_OFF=$(BUILD)/signoff/dpd_lse_eco VIEW_CONSTRAINTS=$(ECO_SDC)

.PHONY: eco-views eco-check-views-test
eco-views: $(ECO)/final.gds $(ECO_SRC)/done
	$(ECO_VIEWS) views $(if $(RELEASE),RELEASE=1)

eco-check-views-test: eco-views
	$(ECO_VIEWS) check-views-test

# PICTURE OF RELEASE 1.1
.PHONY: eco-picture
eco-picture: $(ECO)/final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO)/final.def IMAGE_FILE=doc/layout_1.1.png \
	  IMAGE_ROUTING=1 $(IMAGE_TOOL) -exit -no_init -gui scripts/layout_image.tcl > $(ECO)/picture.log 2>&1 \
	  || { tail $(ECO)/picture.log; exit 1; }
	python3 scripts/shrink_png.py doc/layout_1.1.png doc/layout_1.1_small.png --factor 2 --colours 16
