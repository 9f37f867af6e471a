include = "signoff/dpd_lse_1475.limits.toml"
design = "grade25/design.json"

[files]
synth = "build/grade25/dpd_lse/synth/dpd_lse.v"
def = "build/grade25/dpd_lse/final.def"
gds = "build/grade25/dpd_lse/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/grade25/constraints/dpd_lse.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade25/constraints/dpd_lse.sdc"]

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
scheme = "synchroniser"
from = ["spare15_core_flop_1"]
reason = "ask, the value that the core asks the fabric to answer, held on this spare flop and taken into clk_fab by two spare flops, a level held until the core has seen the answer"

[[crossing]]
scheme = "synchroniser"
from = ["spare16_fab_flop_1"]
reason = "answer, ask as the fabric took it with the level high, held on this spare flop and taken into clk_core by two spare flops, a level that changes only after ask has changed"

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
files = ["build/grade25/src/tb/dpd_lse_tb.sv", "build/grade25/src/tb/clock_gate_watch.sv"]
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


# GOALS OF RELEASE 2.1
# Release 2.1's three goals hold with the spares in: power on the workload, standard-cell area
# and the die.
[[goal]]
figure = "power_mw"
max = 76.0

[[goal]]
figure = "cell_area_um2"
max = 9450

[[goal]]
figure = "die_area_um2"
max = 22325

# METAL-ONLY FIX ON RELEASE 2.2
[frozen]
start = "build/grade22/dpd_lse/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad", "V3"]
reason = "release 2.5 maps the bridge that ends the core's reset level as release 2.3 did, while every core reset still sets CORE_RESET_SEEN from a copy taken after it, onto spare cells of release 2.2 and changes only the wires and vias of M1 to M3, so that it drops in for releases 2.1 to 2.4 and needs new masks for M1 to M3 and V1 and V2 alone"

# The change in the record: nine spare flops, twenty-three spare gates and two spare buffers of
# six groups are reconnected, and no cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45                       # the nets that the fix's edit changes: new gate, buffer and spare flop outputs, tie nets of the six groups, taps on the port register, fabric reset and copy nets, and the level register's old input

# THE FAILING CASE
# Release 2.4's RTL in release 2.5's bench: run 7 of the bench list checks when the core's
# reset level ends after core resets that meet no earlier one, which release 2.4 holds about
# three times as long.
[[fault]]
name = "bridge_of_release_2_4"
build = "cp build/grade24/src/rtl/reg_bridge.v build/grade24/src/rtl/core_reset.v build/grade24/src/rtl/dpd_lse.v build/grade25/src/rtl/"
fails = "bench"
