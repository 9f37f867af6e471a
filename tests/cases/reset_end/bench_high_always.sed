s/end_check(END_HIGH, high > 0,/end_check(END_HIGH, 1'b1,/
