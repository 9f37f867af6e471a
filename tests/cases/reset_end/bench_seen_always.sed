s/end_check(END_SEEN, data\[0\] === 1'b1,/end_check(END_SEEN, 1'b1,/
