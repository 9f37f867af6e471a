kind = "block"
kit = "asap7"
cells = 112000                 # ceiling: twice the planned 56,000 placed cells of the 1474.56 MHz grade

# BUDGETS
[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 belong to the top's power grid
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0        # each SRAM counted at 2 mW while enabled
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fab"]
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.67817            # 1474.56 MHz

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5                # 400 MHz

[[timing.clock]]
name = ["clk_core", "clk_fab"]
modes = ["shift"]
period_ns = 4.0                # scan shift at 250 MHz

# PORTS
[[timing.port]]
name = ["ref_*", "fb_*"]
modes = ["func"]
input_ns = [0.0, 0.330]        # capture streams from the DFE on the west side
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]         # AHB-Lite and interrupt, interconnect across the die
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_block_cycles"
max = 4600                     # one block folded into the sums

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 24277                    # die fixed at the grade's RTL freeze: 184.248 x 131.760 um, core at 54% utilization, 1.4:1
