/^  wire \[15:0\] magnitude_low = /s/magnitude_term0\[15:0\]/{magnitude_term0[15:2], ~magnitude_term0[1], magnitude_term0[0]}/
