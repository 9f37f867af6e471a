export DESIGN_NAME = dpd_lse
export DESIGN_NICKNAME = dpd_lse
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(abspath constraints/dpd_lse.sdc)

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT is there for repair to reach for,
# and its share of cells is held under 32% by the check after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_MASTERS = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells that layout may not choose: the platform's own list, flops without a scan twin,
# latches and clock gates. The platform overwrites DONT_USE_CELLS, so the flow passes this
# list on the command line, and the steps that repair without reading it get it by hook.
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export PRE_FLOORPLAN_TCL = $(abspath flow/dont_use.tcl)
export PRE_DETAIL_PLACE_TCL = $(abspath flow/dont_use.tcl)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(abspath flow/dont_use.tcl)

# FLOORPLAN
# Die and core come from the synthesized netlist (flow/floorplan.tcl writes floorplan.mk).
# Fixed at RTL freeze from the NUM_BASIS = 5 netlist: a core of 169.128 x 120.960 um in a die of
# 173.448 x 125.280 um.
export FROZEN_CORE = 448 3132
-include $(FLOORPLAN_SIZE)
export MACRO_PLACEMENT_TCL = $(abspath flow/macros.tcl)
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(abspath flow/pins.tcl)
export PDN_TCL = $(abspath flow/pdn.tcl)
export POST_FLOORPLAN_TCL = $(abspath flow/scan_swap.tcl)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath flow/scan_stitch.tcl)
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
# The tree step reads the committed constraints again once the tree stands, so that port
# budgets count from the registers' mean clock arrival.
export DESIGN_SDC = $(abspath constraints/dpd_lse.sdc)
export CTS_MAX_SKEW = 30
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ECO
# Hold on the extracted, routed design is repaired to this margin, for the difference between
# the flow's extraction and sign-off's at the fast corner.
export ECO_HOLD_MARGIN = 5
