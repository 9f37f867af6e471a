
# RELEASE 2.3 CROSSING
# The fabric's copy of the core's reset level enters clk_core through the fix's two-flop
# synchronizer, on spare flops. Bounded as the other synchronizers, for the same reason.
set_max_delay 678.17 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins spare16_core_flop_1/D]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins spare16_core_flop_1/D]
