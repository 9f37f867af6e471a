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
# Fixed at release 2.1's RTL freeze from its own netlist at 54% and 1.4:1: a core of
# 170.856 x 123.120 um in a die of 175.176 x 127.440 um.
export FROZEN_CORE = 456 3164

# CLOCK TREE
# Leaves aim at 55 ps of clock-pin slew at SS (about 40 ps at TT, against sign-off's 60 ps), so a
# leaf buffer takes more registers. Each gated branch starts with the root buffer; behind the
# leaf gates of six or seven registers a small one serves.
export CTS_LEAF_SLEW = 55
export CTS_ROOT_BUFFER = BUFx4_ASAP7_75t_L
