/^  OBS$/,/^  END$/{/LAYER M3 ;/,/LAYER M4 ;/{/RECT/d}}
/^  OBS$/,/^  END$/{/LAYER M3 ;/d}
