/pin("clk_fab")/,/timing()/{/clock : true;/d}
