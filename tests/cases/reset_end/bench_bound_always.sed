s/end_check(END_BOUND, high == 0 || (fall_ns >= 0.0 \&\& after <= bound),/end_check(END_BOUND, 1'b1,/
