s/^\*DESIGN "dpd_lse"/*DESIGN "other"/
