/^  PIN VDD$/,/^  END VDD$/s/LAYER M7 ;/LAYER M6 ;/
