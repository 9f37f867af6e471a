# Release 2.1 of the 1474.56 MHz grade keeps release 1.0's flow settings but for the grade's
# constraints, its own outline and the settings below.
include $(dir $(DESIGN_CONFIG))../../flow/config.mk

export SDC_FILE = $(abspath grade/constraints/dpd_lse.sdc)
export DESIGN_SDC = $(abspath grade/constraints/dpd_lse.sdc)

# PINS
# The stream pins start 15.12 um above the capture buffer (its 1.08 um halo and a 14 um channel),
# inside the middle third of the west edge.
export STREAM_PIN_CLEARANCE = 15.12

# FLOORPLAN
# Sized from release 2.1's own netlist at 54% and 1.4:1 until its RTL freeze.
export FROZEN_CORE =

# CLOCK TREE
export CTS_LEAF_SLEW = 55
