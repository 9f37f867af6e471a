/pin("irq")/,/^    }$/s/timing_type : rising_edge;/timing_type : combinational;/
