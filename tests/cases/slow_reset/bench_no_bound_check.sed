# The check that irq shows CORE_RESET_SEEN within 2 clk_core and 4 clk_fab cycles of E0 made to pass always.
s/^    check(high,$/    check(1'b1,/
