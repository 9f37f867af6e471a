/pin("ref_tdata\[3\]")/,/^    }$/s/timing_type : setup_rising;/timing_type : hold_falling;/
