# core_reset_end with core resets of 40 to 300 edges, at the specified clocks and at clk_fab 12, 20,
# 30 and 64.5 times slower than clk_core, against the same bound (make r25-reset-end-long).
s/int  pulses \[0:3\] = '{1, 2, 5, 40};/int  pulses [0:3] = '{40, 80, 150, 300};/
s/real ratios \[0:3\] = '{0.125, 1.0, 7.0, 64.5};/real ratios [0:3] = '{12.0, 20.0, 30.0, 64.5};/
