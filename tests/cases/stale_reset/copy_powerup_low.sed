s/\(u_reset_sync\.[a-z]*\) = 1'b1;/\1 = 1'b0;/
