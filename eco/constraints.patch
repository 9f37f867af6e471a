--- a/constraints/dpd_lse.sdc
+++ b/constraints/dpd_lse.sdc
@@ -133,9 +133,11 @@
 set held_to_core [get_pins {u_bridge.core_write*/D u_bridge.request_addr*/D u_bridge.core_wdata*/D}]
 set held_to_fab [get_pins {u_bridge.fab_rdata*/D u_bridge.fab_error*/D}]
 
-# The bridge request enters the core as a level through a two-flop synchronizer.
+# The bridge request and the flush after a fabric reset enter the core as levels through
+# two-flop synchronizers.
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to $core_sync
-# Acknowledge, busy, core reset and interrupt enter the fab side as levels through two-flop synchronizers.
+# Acknowledge, busy, the core's held reset level, the core's answer to a flush and the interrupt
+# enter the fab side as levels through two-flop synchronizers.
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $fab_sync
 # A synchronizer input has no hold relation to an unrelated clock.
 set_false_path -hold -from [get_clocks clk_fab] -to $core_sync
