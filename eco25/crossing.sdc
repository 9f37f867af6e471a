# RELEASE 2.5 CROSSINGS
# ask enters clk_fab, and the fabric's answer enters clk_core, each through a two-flop
# synchronizer on spare flops. Bounded as the other synchronizers, for the same reason.
set_max_delay 678.17 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins spare15_fab_flop_1/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins spare15_fab_flop_1/D]
set_max_delay 678.17 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins spare16_core_flop_1/D]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins spare16_core_flop_1/D]
