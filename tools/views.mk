# HAND-OFF VIEWS
# GDS, abstract, one Liberty view per corner, netlist, parasitics and constraints of the
# routed block, in build/views.
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS)/dpd_lse,.gds .lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

.PHONY: views check-views check-views-test

CHECK_VIEWS = python3 scripts/check_views.py --dir $(VIEWS) --netlist $(VIEWS)/dpd_lse.v --corners $(VIEW_CORNERS)

views: $(VIEW_FILES)
	$(CHECK_VIEWS)

$(VIEWS)/dpd_lse.gds: $(RUN)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/dpd_lse.v: $(RUN)/final.gds
	@mkdir -p $(VIEWS)
	cp $(RUN)/final.v $@

$(VIEWS)/dpd_lse.spef: $(RUN)/final.gds
	@mkdir -p $(VIEWS)
	cp $(RUN)/final.spef $@

$(VIEWS)/dpd_lse.sdc: constraints/dpd_lse.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# ABSTRACT
$(VIEWS)/dpd_lse.lef: $(RUN)/final.gds flow/abstract_view.tcl
	@mkdir -p $(VIEW_WORK)
	ABSTRACT_DB=$(RUN)/final.odb ABSTRACT_LEF=$@ \
	  $(PNR_TOOL) -exit -no_init -threads $(THREADS) flow/abstract_view.tcl > $(VIEW_WORK)/lef.log 2>&1 \
	  || { tail $(VIEW_WORK)/lef.log; exit 1; }

# TIMING VIEWS
# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock-to-output. The constraints lose their set_driving_cell
# lines, since the model would count the clock port's driver into every arc.
VIEW_SDC := $(VIEW_WORK)/dpd_lse.sdc
VIEW_CELL_LIBS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
VIEW_MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64,\
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
view_libs = $(foreach flavour,LVT RVT SLVT,$(foreach kind,$(VIEW_CELL_LIBS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour)_$(1),$(kind))))

# The parasitics that sign-off extracted for the corner, once it has run, so that the views
# agree with the signed-off timing; else the flow's own extraction.
view_spef = $(firstword $(wildcard $(BUILD)/signoff/dpd_lse/parasitics/$(1).spef) $(RUN)/final.spef)

$(VIEW_SDC): constraints/dpd_lse.sdc
	@mkdir -p $(dir $@)
	grep -v "^ *set_driving_cell" $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(VIEWS)/dpd_lse_%.lib: $(RUN)/final.gds $(VIEW_SDC) flow/timing_view.tcl
	@mkdir -p $(VIEW_WORK)
	SIGNOFF_MODE=func TIMING_LIBS="$(call view_libs,$*) $(VIEW_MACRO_LIBS)" \
	  TIMING_DB=$(RUN)/final.odb TIMING_SPEF=$(call view_spef,$*) TIMING_SDC=$(VIEW_SDC) \
	  TIMING_VIEW=$@ TIMING_LIBRARY=dpd_lse_$* \
	  $(PNR_TOOL) -exit -no_init -threads $(THREADS) flow/timing_view.tcl > $(VIEW_WORK)/lib_$*.log 2>&1 \
	  || { tail $(VIEW_WORK)/lib_$*.log; exit 1; }

# CHECKS OF THE VIEWS
check-views:
	$(CHECK_VIEWS)

# Each case damages one view in a copy of the set, and the check must then fail.
VIEWS_BAD := $(VIEW_WORK)/bad

check-views-test: $(VIEW_FILES)
	@for case in tests/cases/check_views/*.sed; do \
	  view=$$(basename $$case .sed); view=$${view%.*}; \
	  rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD); \
	  for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$(basename $$file) $(VIEWS_BAD)/; done; \
	  rm $(VIEWS_BAD)/$$view; \
	  sed -f $$case $(VIEWS)/$$view > $(VIEWS_BAD)/$$view; \
	  if cmp -s $(VIEWS)/$$view $(VIEWS_BAD)/$$view; then echo "$$case changes nothing"; exit 1; fi; \
	  if python3 scripts/check_views.py --dir $(VIEWS_BAD) --netlist $(VIEWS_BAD)/dpd_lse.v \
	       --corners $(VIEW_CORNERS) > $(VIEWS_BAD)/check.txt 2>&1; then \
	    echo "$$case: check_views passed a bad view"; exit 1; fi; \
	  echo "$$case: check_views fails as it should"; grep "^FAIL" $(VIEWS_BAD)/check.txt | cut -c1-160; \
	done
