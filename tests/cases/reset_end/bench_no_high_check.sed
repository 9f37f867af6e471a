/end_check(END_HIGH,/,/);$/d
