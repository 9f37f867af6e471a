/end_check(END_SEEN,/,/);$/d
