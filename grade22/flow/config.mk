# Release 2.2 is release 2.1 with spare cells, added after global placement.
include $(dir $(DESIGN_CONFIG))../../grade21/flow/config.mk

# SPARE CELLS
# Twenty-four groups of spare cells, 540 cells in all, are created once global placement is
# done, and the chains are stitched again so that spare flops join the chains of their clock.
export POST_GLOBAL_PLACE_TCL = $(abspath flow/place_spares.tcl)
