# The 1474.56 MHz grade keeps release 1.0's flow settings but for its constraints and outline.
include $(dir $(DESIGN_CONFIG))../../flow/config.mk

export SDC_FILE = $(abspath grade/constraints/dpd_lse.sdc)
export DESIGN_SDC = $(abspath grade/constraints/dpd_lse.sdc)

# FLOORPLAN
# Fixed at the grade's RTL freeze from its own netlist at 54% and 1.4:1: a core of
# 179.928 x 127.440 um in a die of 184.248 x 131.760 um.
export FROZEN_CORE = 472 3332

# PINS
# The stream pins start 15.12 um above the capture buffer (its 1.08 um halo and a 14 um channel),
# inside the middle third of the west edge.
export STREAM_PIN_CLEARANCE = 15.12
