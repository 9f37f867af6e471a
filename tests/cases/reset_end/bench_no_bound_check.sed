/end_check(END_BOUND,/,/);$/d
