s/|| flush_next != 4'd0;/|| flush_next != 4'd0 || flush_count != 4'd0;/
