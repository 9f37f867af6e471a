# SPEED GRADE AT 1474.56 MHZ (RELEASE 2.0)
# Release 1.1's sources are copied, the ECO's patches applied, and the grade's own modules in
# grade/rtl replace or join the copies. The grade then runs release 1.0's rules in a build
# folder of its own, with its own sources, constraints, flow settings and sign-off configuration.
# A later release of the grade sets the variables below to its own folders (release21.mk), and
# may bring its changes as a patch on release 1.1's sources instead of whole modules.
GRADE ?= $(BUILD)/grade
GRADE_DIR ?= grade
GRADE_LEVEL ?= dpd_lse_1475
GRADE_SRC = $(GRADE)/src
GRADE_JSON = $(GRADE_DIR)/design.json
GRADE_SDC := grade/constraints/dpd_lse.sdc
GRADE_SIGNOFF = signoff/$(GRADE_LEVEL).toml
GRADE_MODULES = $(sort $(wildcard $(GRADE_DIR)/rtl/*.v))
GRADE_PATCHES = $(wildcard $(GRADE_DIR)/rtl.patch)
GRADE_FLOW = $(GRADE_DIR)/flow/config.mk
GRADE_CLONES ?= runs/clones_1475.rst
GRADE_PICTURE ?= doc/layout_2.0
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_JSON)"))["files"]))')
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE) BUILD=$(GRADE) RUN=$(GRADE)/dpd_lse \
  DESIGN_JSON=$(GRADE_JSON) CONSTRAINTS=$(GRADE_SDC) FLOW_CONFIG=$(GRADE_FLOW) \
  FLOW_SETTINGS="$(GRADE_FLOW) flow/config.mk" \
  SIGNOFF_CONFIG=$(GRADE_SIGNOFF) RTL_FILES="$(GRADE_RTL_FILES)" BENCH_FILES=$(GRADE_SRC)/tb/dpd_lse_tb.sv

# A release whose placement runs hook scripts of its own names them here, so that a change
# to one of them places the release again.
PLACE_INPUTS += $(PLACE_EXTRA_INPUTS)

# The target that builds the release's final layout: the flow, or for a metal-only fix its ECO.
GRADE_BUILT ?= grade-layout

GRADE_STAGES := synth place cts grt route eco ci-place place-endpoints gating slvt
.PHONY: grade-sources grade-layout grade-bench-ci grade-signoff-run grade-own-checks $(addprefix grade-,$(GRADE_STAGES))

# SOURCES
# The key reads every file the copy is made from. RTL_FILES names the copies themselves, which
# exist only after the first build, so keying on them rebuilt the copies at every other call,
# also under a sign-off run reading them.
GRADE_SOURCE_FILES := $(sort $(shell find rtl tb constraints -type f))
$(GRADE)/stamps/sources.key: FORCE
	$(call stamp,$@,$(GRADE_SOURCE_FILES) $(ECO_PATCHES) $(GRADE_PATCHES) $(GRADE_MODULES) $(GRADE_JSON),sources)

$(GRADE_SRC)/done: $(GRADE)/stamps/sources.key
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb constraints $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(if $(GRADE_MODULES),cp $(GRADE_MODULES) $(GRADE_SRC)/rtl/)
	for file in $(GRADE_RTL_FILES); do test -f $$file || { echo "$(GRADE_JSON) names $$file, which no source gives"; exit 1; }; done
	touch $@

grade-sources: $(GRADE_SRC)/done

# LAYOUT STAGES AND CHECKS
# Release 1.0's rule of the same name, run in the grade's build folder.
$(addprefix grade-,$(GRADE_STAGES)): $(GRADE_SRC)/done
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

grade-layout: $(GRADE_SRC)/done
	$(GRADE_MAKE) final

grade-bench-ci: $(GRADE_SRC)/done
	signoff run $(GRADE_SIGNOFF) --only design,bench --out $(GRADE)/signoff_ci

# SIGN-OFF
grade-signoff-run: $(GRADE_BUILT)
	signoff run $(GRADE_SIGNOFF) $(if $(RELEASE),--release)

# OWN CHECKS ON THE GRADE'S LAYOUT
# Release 1.0's checks, on the grade's final layout and sources. The latency probe runs the
# grade's bench on its RTL folder.
GRADE_OWN_CHECKS := equivalence-final equivalence-final-test reset-x reset-x-test grade-latency slvt \
  check-floorplan scan-flush scan-flush-test power-ratio power-ratio-test
.PHONY: grade-latency
grade-own-checks: $(GRADE_SRC)/done
	$(GRADE_MAKE) own-checks OWN_CHECKS="$(GRADE_OWN_CHECKS)"

grade-latency: $(GRADE_SRC)/done
	BUILD_DIR=$(abspath $(GRADE))/latency RTL_DIR=$(abspath $(GRADE_SRC))/rtl \
	  TB_FILE=$(abspath $(GRADE_SRC))/tb/dpd_lse_tb.sv scripts/measure_latency

# HAND-OFF VIEWS OF THE GRADE
# The release rules of views.mk, on the grade's layout, its own signed-off run, its constraints,
# clone record and periods, in the grade's build folder.
GRADE_DIE = $(shell awk '/^export DIE_AREA/ {print $$6, $$7}' $(GRADE)/dpd_lse/floorplan.mk)
GRADE_VIEWS = RTL_DIR=$(abspath $(GRADE_SRC))/rtl TB_FILE=$(abspath $(GRADE_SRC))/tb/dpd_lse_tb.sv \
  BUILD_DIR=$(abspath $(GRADE))/latency $(GRADE_MAKE) VIEWS=$(GRADE)/views VIEW_WORK=$(GRADE)/views_work \
  SIGNED_OFF=$(BUILD)/signoff/$(GRADE_LEVEL) VIEW_CONSTRAINTS=$(GRADE_SDC) VIEW_CLONES=$(GRADE_CLONES) \
  VIEW_DIE="$(GRADE_DIE)" VIEW_PERIODS="func=678.17,2034.51 shift=4000,4000"

.PHONY: grade-views grade-check-views-test
grade-views: $(GRADE_BUILT)
	$(GRADE_VIEWS) views $(if $(RELEASE),RELEASE=1)

grade-check-views-test: grade-views
	$(GRADE_VIEWS) check-views-test

# PICTURE OF THE GRADE'S RELEASE
.PHONY: grade-picture
grade-picture: $(GRADE_BUILT)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(GRADE)/dpd_lse/final.def \
	  IMAGE_FILE=$(GRADE_PICTURE).png IMAGE_ROUTING=1 $(IMAGE_TOOL) -exit -no_init -gui scripts/layout_image.tcl \
	  > $(GRADE)/picture.log 2>&1 || { tail $(GRADE)/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(GRADE_PICTURE).png $(GRADE_PICTURE)_small.png --factor 2 --colours 16
