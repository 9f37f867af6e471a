s/^set_clock_uncertainty -setup 25.0000 clk_core$/set_clock_uncertainty -setup 20.0000 clk_core/
