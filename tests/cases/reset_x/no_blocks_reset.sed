/^      cfg_blocks <= 4.d1;$/d
