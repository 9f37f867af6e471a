include = "signoff/dpd_lse.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/dpd_lse.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/dpd_lse.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/dpd_lse.sdc"]

# PORT BUDGETS
# What the limits leave open: resets and scan ports in both modes, and the streams and the
# AHB-Lite ports in shift mode, where they keep their functional budgets.
[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["rst_fab_n"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["ref_*", "fb_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# MACROS
# The fakeram and fakeregfile views are typical-only; the models are our own, with the LEF pins.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite signals the slave has no use for: every beat is decoded alone, protection is not checked, and htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained after the first placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "bridge request, a level held until the acknowledge is seen; the synchronizer is not reset, so that right after a core reset the core sees a request still up and answers it with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.core_busy"]
reason = "bridge acknowledge and busy, levels held until the request drops"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_held"]
reason = "the core in reset or not yet re-armed, a level held until the core has seen the request low"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.irq_core"]
reason = "interrupt level of the core status"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.flush"]
gated_by = ["u_reset.rst_bridge"]
reason = "bridge flush after a fabric reset, a level held until the core answers; the core reset copy clears the synchronizer, after which the core answers a flush still high again"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.flushed"]
reason = "the core's answer to a flush, a level held until the flush drops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "held from request to acknowledge; the core samples them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.result_data", "u_bridge.result_error"]
reason = "held from acknowledge until the request drops; the fab side samples them after the synchronized acknowledge"

# GATE WATCH
# The design's bench again, with a watch bound onto the unit clock-gate cell. It checks that every gate is
# closed while the engine is idle, which no port shows; the design's own bench must not reach inside the design.
[[extra_bench]]
top = "dpd_lse_tb"
files = ["build/eco/src/tb/dpd_lse_tb.sv", "build/eco/src/tb/clock_gate_watch.sv"]
plusargs = [
  "+test=workload +seed=1 +watch_gates",
  "+test=idle +seed=2 +watch_gates",
  "+test=single +seed=3 +watch_gates",
  "+test=wrap +seed=4 +watch_gates",
  "+test=saturate +seed=5 +watch_gates",
  "+test=short +seed=6 +watch_gates",
  "+test=core_reset +seed=7 +watch_gates",
  "+test=fab_reset +seed=8 +watch_gates",
  "+test=bridge_sweep +seed=9 +watch_gates",
  "+test=stream_errors +seed=10 +watch_gates",
  "+test=fb_slice +seed=11 +watch_gates",
  "+test=ahb_collisions +seed=12 +watch_gates",
]

# FROZEN LAYOUT
# The ECO starts from the routed release 1.0 and keeps its ports, pins, outline, placement and
# clock tree. The exceptions are the change itself, as the edit stage records it: the 8
# registers that release 1.1 adds join the clock tree at leaves of their own clock,
# result_error leaves the clock gate of the read data for a free leaf because its enable now
# differs, and the three hold-off registers and the gates of the replaced cones (101 cells)
# are removed. New cones, hold
# buffers and fill are placed only where fill cells stood, and no other cell moves.
[frozen]
start = "build/dpd_lse/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 replaces the bridge's fabric-reset hold-off by a flush handshake and answers a request cut by a core reset with an error, as an ECO on the routed release 1.0"
except = [
  "u_bridge.core_held", "u_bridge.flush", "u_bridge.flush_started", "u_bridge.flushed",
  "u_bridge.u_flush_sync.meta", "u_bridge.u_flush_sync.stable", "u_bridge.u_flushed_sync.meta",
  "u_bridge.u_flushed_sync.stable", "u_bridge.result_error$_DFFE_PP_", "_059607_", "_059624_",
  "_059625_", "_060680_", "_060681_", "_060688_", "_060689_", "_060690_", "_060691_", "_060692_",
  "_060693_", "_060694_", "_060695_", "_061676_", "_061677_", "_064837_", "_066606_", "_066609_",
  "_066610_", "_066611_", "_066612_", "_066613_", "_066614_", "_066615_", "_066616_", "_066617_",
  "_066618_", "_066619_", "_066620_", "_066621_", "_066622_", "_066623_", "_066624_", "_066625_",
  "_066626_", "_066627_", "_066628_", "_066629_", "_066630_", "_066631_", "_066632_", "_066633_",
  "_066634_", "_066635_", "_066636_", "_066637_", "_066638_", "_066639_", "_066640_", "_071880_",
  "_071881_", "_072607_", "_072608_", "_072609_", "_072610_", "_072611_", "_072612_", "_072640_",
  "_072641_", "_075999_", "_080370_", "_080371_", "_080403_", "_081401_", "_088042_", "_088043_",
  "_088044_", "_088045_", "_088046_", "_088047_", "_088048_", "_088049_", "_088078_", "_088079_",
  "_088080_", "_088081_", "_088082_", "_088083_", "_088084_", "_088085_", "_088086_", "_088087_",
  "_088088_", "_088089_", "_088090_", "_088091_", "_088092_", "_088093_", "_088094_", "_088095_",
  "_088096_", "_088097_", "_088098_", "_088099_", "_088100_", "_088101_", "_088102_",
  "rebuffer2160", "u_bridge.holdoff[0]$_SDFFE_PP0P_", "u_bridge.holdoff[1]$_SDFFE_PP0P_",
  "u_bridge.holdoff[2]$_SDFFE_PP0P_"
]

# TARGETS OF THE CHANGE
# Derived from the change, before any layout run: the patched synthesis gives 8 new registers
# and 152 gates in the cones of the 59 registers and clock gates whose function changes, and the
# release 1.0 netlist has 147 gates in the cones of the 51 of them that exist there and of the 3
# hold-off registers. Those cones touch 240 nets in the old netlist and 246 in the new.
[[goal]]
figure = "cells_added"
max = 176                      # 8 registers, 152 cone gates, one hold buffer for each data and scan input of a new register

[[goal]]
figure = "cells_removed"
max = 150                      # the 3 hold-off registers and the 147 old cone gates, of which only those left without a load go

[[goal]]
figure = "cells_moved"
max = 0                        # no cell of release 1.0 moves

[[goal]]
figure = "cells_resized"
max = 0                        # nor changes its size

[[goal]]
figure = "nets_rerouted"
max = 502                      # the nets of the old and new cones, and the scan and clock nets of the 8 new registers
