# HAND-OFF VIEWS
# The hand-over set of the routed block, in build/views: GDS, abstract, final netlist, the
# constraints of each mode and corner, one Liberty view and the signed-off parasitics of each
# corner, the figures (latency, power, clock), the clone record and a manifest. Everything comes
# from the last whole sign-off run, which must have passed on this very layout; without it the
# views are not built. RELEASE=1 also asks that run to have been a release run.
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
SIGNED_OFF := $(BUILD)/signoff/dpd_lse
SIGNED_OFF_STAMP := $(VIEW_WORK)/signed_off.json
VIEW_FILES := $(addprefix $(VIEWS)/dpd_lse,.gds .lef .v _figures.txt _clones.rst \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))
VIEW_MANIFEST := $(VIEWS)/MANIFEST.txt
VIEW_CONSTRAINTS ?= constraints/dpd_lse.sdc
VIEW_CLONES ?= runs/clones.rst
# Die size in um and the clock periods in ps by mode, that the views must show.
VIEW_DIE ?= 173.448 125.280
VIEW_PERIODS ?= func=813.8,2441.4 shift=4000,4000

# The rules below name prerequisites by the corner in their stem.
.SECONDEXPANSION:

.PHONY: views check-views check-views-test signed-off FORCE

CHECK_VIEWS = python3 scripts/check_views.py --netlist-name dpd_lse.v --corners $(VIEW_CORNERS) \
  --modes $(VIEW_MODES) --libs "$(VIEW_CHECK_LIBS)" --lefs "$(VIEW_LEFS)" --threads $(THREADS) \
  --die $(VIEW_DIE) --periods "$(VIEW_PERIODS)" --signed-off-run $(SIGNED_OFF)

views: $(VIEW_MANIFEST)
	$(CHECK_VIEWS) --dir $(VIEWS)

# THE SIGNED-OFF RUN
# Checked on every call; the stamp is rewritten only when its content changes, so that the views
# are rebuilt when, and only when, the run or the layout changed.
signed-off $(SIGNED_OFF_STAMP): FORCE
	@mkdir -p $(VIEW_WORK)
	python3 scripts/signed_off.py --report $(SIGNED_OFF)/report.json \
	  --layout $(RUN)/final.def $(RUN)/final.gds $(if $(RELEASE),--release) --out $(SIGNED_OFF_STAMP).new
	@if cmp -s $(SIGNED_OFF_STAMP).new $(SIGNED_OFF_STAMP); then rm $(SIGNED_OFF_STAMP).new; \
	  else mv $(SIGNED_OFF_STAMP).new $(SIGNED_OFF_STAMP); fi

# LAYOUT, ABSTRACT AND NETLIST
$(VIEWS)/dpd_lse.gds: $(SIGNED_OFF_STAMP)
	@mkdir -p $(VIEWS)
	cp $(RUN)/final.gds $@

$(VIEWS)/dpd_lse.v: $(SIGNED_OFF_STAMP)
	@mkdir -p $(VIEWS)
	cp $(RUN)/final.v $@

$(VIEWS)/dpd_lse.lef: $(SIGNED_OFF_STAMP) flow/abstract_view.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	ABSTRACT_DB=$(RUN)/final.odb ABSTRACT_LEF=$@ \
	  $(PNR_TOOL) -exit -no_init -threads $(THREADS) flow/abstract_view.tcl > $(VIEW_WORK)/lef.log 2>&1 \
	  || { tail $(VIEW_WORK)/lef.log; exit 1; }

# PARASITICS
# Sign-off's extraction of each corner, never the flow's own.
$(VIEWS)/dpd_lse_%.spef: $(SIGNED_OFF_STAMP)
	@mkdir -p $(VIEWS)
	@test -s $(SIGNED_OFF)/parasitics/$*.spef || { echo "no signed-off parasitics for corner $*"; exit 1; }
	cp $(SIGNED_OFF)/parasitics/$*.spef $@

# TIMING LIBRARIES
# The views are written and checked by the timer that signs the block off (laypnr's timer gave
# the worst setup path 25 ps less slack than sign-off on the same parasitics: tools/README.rst).
# It reads the routed DEF into a database of its own. The kit's sequential libraries are read from
# copies whose clock-gate arcs pass the clock unconditionally, as sign-off reads them, so that
# registers behind a gate stay timed when shift mode holds scan_en at 1.
VIEW_LIB_DIR := $(VIEW_WORK)/lib
VIEW_CELL_LIBS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz
VIEW_MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64
VIEW_MACRO_LIBS := $(foreach macro,$(VIEW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
VIEW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(VIEW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
view_seq = $(foreach flavour,LVT RVT SLVT,$(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
view_libs = $(foreach flavour,LVT RVT SLVT,$(foreach kind,$(VIEW_CELL_LIBS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour)_$(1),$(kind)))) $(call view_seq,$(1)) $(VIEW_MACRO_LIBS)
# For the check: a list of corner=files, one per corner, with files joined by commas.
VIEW_CHECK_LIBS = $(foreach corner,$(VIEW_CORNERS),$(corner)=$(subst $(space),$(comma),$(strip $(call view_libs,$(corner)))))
comma := ,
empty :=
space := $(empty) $(empty)

$(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib scripts/icg_liberty.py
	@mkdir -p $(VIEW_LIB_DIR)
	python3 scripts/icg_liberty.py $< $@

VIEW_DB := $(VIEW_WORK)/final.odb
$(VIEW_DB): $(SIGNED_OFF_STAMP) flow/view_db.tcl
	@mkdir -p $(VIEW_WORK)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(RUN)/final.def VIEW_DB=$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/view_db.tcl > $(VIEW_WORK)/db.log 2>&1 \
	  || { tail $(VIEW_WORK)/db.log; exit 1; }

# LIBERTY VIEWS
# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock-to-output. The constraints lose their set_driving_cell
# lines, since the model would count the clock port's driver into every arc.
VIEW_SDC := $(VIEW_WORK)/dpd_lse.sdc
$(VIEW_SDC): $(VIEW_CONSTRAINTS)
	@mkdir -p $(dir $@)
	grep -v "^ *set_driving_cell" $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(VIEWS)/dpd_lse_%.lib: $(VIEW_DB) $(VIEWS)/dpd_lse_%.spef $(VIEW_SDC) flow/timing_view.tcl \
    $$(call view_seq,$$*)
	@mkdir -p $(VIEWS)
	SIGNOFF_MODE=func TIMING_LIBS="$(call view_libs,$*)" \
	  TIMING_DB=$(VIEW_DB) TIMING_SPEF=$(VIEWS)/dpd_lse_$*.spef TIMING_SDC=$(VIEW_SDC) \
	  TIMING_VIEW=$@ TIMING_LIBRARY=dpd_lse_$* \
	  openroad -exit -no_init -threads $(THREADS) flow/timing_view.tcl > $(VIEW_WORK)/lib_$*.log 2>&1 \
	  || { tail $(VIEW_WORK)/lib_$*.log; exit 1; }
	@grep "^VIEW minimum period" $(VIEW_WORK)/lib_$*.log

# CONSTRAINTS VIEWS
# One for each mode and corner, since the port delays count from the register nearest the mean
# clock arrival at that corner, as sign-off timed them.
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
$(VIEWS)/dpd_lse_%.sdc: $(VIEW_DB) $(VIEWS)/dpd_lse_$$(call view_corner,$$*).spef $(VIEW_CONSTRAINTS) \
    flow/constraints_view.tcl $$(call view_seq,$$(call view_corner,$$*))
	@mkdir -p $(VIEWS)
	SIGNOFF_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  VIEW_LIBS="$(call view_libs,$(call view_corner,$*))" VIEW_SPEF=$(VIEWS)/dpd_lse_$(call view_corner,$*).spef \
	  VIEW_DB=$(VIEW_DB) VIEW_SDC=$(VIEW_CONSTRAINTS) VIEW_OUT=$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/constraints_view.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 \
	  || { tail $(VIEW_WORK)/sdc_$*.log; exit 1; }

# FIGURES, CLONE RECORD AND MANIFEST
# The latency L of the block from its testbench probe, the power at full load and idle from the
# routed netlist's simulation, and the sign-off run's own figures.
VIEW_POWER := $(VIEW_WORK)/power_ratio.txt
$(VIEW_POWER): $(POWER_DIR)/workload.power $(POWER_DIR)/idle.power
	@mkdir -p $(VIEW_WORK)
	$(POWER_RATIO) $^ > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

VIEW_LATENCY := $(VIEW_WORK)/latency.txt
$(VIEW_LATENCY): $(RTL_FILES) tb/dpd_lse_tb.sv tests/unit/top/latency_probe.sv scripts/measure_latency
	@mkdir -p $(VIEW_WORK)
	scripts/measure_latency > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(VIEWS)/dpd_lse_figures.txt: $(SIGNED_OFF_STAMP) $(VIEW_POWER) $(VIEW_LATENCY) scripts/views_manifest.py
	@mkdir -p $(VIEWS)
	python3 scripts/views_manifest.py figures --stamp $(SIGNED_OFF_STAMP) --power $(VIEW_POWER) \
	  --latency $(VIEW_LATENCY) --out $@

$(VIEWS)/dpd_lse_clones.rst: $(VIEW_CLONES)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_MANIFEST): $(VIEW_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py manifest --stamp $(SIGNED_OFF_STAMP) --dir $(VIEWS) --out $@ \
	  $(notdir $(VIEW_FILES))

# CHECKS OF THE VIEWS
check-views: $(VIEW_MANIFEST)
	$(CHECK_VIEWS) --dir $(VIEWS)

# Each case damages one file in a copy of the set, and the check must then fail. The run's
# stamp is damaged twice as well: a failed run and another layout must stop the views.
VIEWS_BAD := $(VIEW_WORK)/bad

check-views-test: $(VIEW_MANIFEST)
	@for case in tests/cases/check_views/*.sed; do \
	  view=$$(basename $$case .sed); view=$${view%.*}; \
	  rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD); \
	  for file in $(VIEW_MANIFEST) $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$(basename $$file) $(VIEWS_BAD)/; done; \
	  rm $(VIEWS_BAD)/$$view; \
	  sed -f $$case $(VIEWS)/$$view > $(VIEWS_BAD)/$$view; \
	  if cmp -s $(VIEWS)/$$view $(VIEWS_BAD)/$$view; then echo "$$case changes nothing"; exit 1; fi; \
	  if $(CHECK_VIEWS) --dir $(VIEWS_BAD) > $(VIEWS_BAD)/check.txt 2>&1; then \
	    echo "$$case: check_views passed a bad view"; exit 1; fi; \
	  echo "$$case: check_views fails as it should"; grep "^FAIL" $(VIEWS_BAD)/check.txt | cut -c1-160; \
	done
	@for case in tests/cases/signed_off/*.sed; do \
	  sed -f $$case $(SIGNED_OFF)/report.json > $(VIEW_WORK)/bad_report.json; \
	  if cmp -s $(SIGNED_OFF)/report.json $(VIEW_WORK)/bad_report.json; then echo "$$case changes nothing"; exit 1; fi; \
	  if python3 scripts/signed_off.py --report $(VIEW_WORK)/bad_report.json --layout $(RUN)/final.def \
	       $(RUN)/final.gds --out $(VIEW_WORK)/bad_stamp.json > $(VIEW_WORK)/bad_stamp.txt 2>&1; then \
	    echo "$$case: signed_off passed a bad run"; exit 1; fi; \
	  echo "$$case: signed_off fails as it should"; cat $(VIEW_WORK)/bad_stamp.txt; \
	done
