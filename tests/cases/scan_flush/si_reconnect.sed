# One scan input of chain 0 to 6 taken from scan_en instead of the flop before it.
/ \\u_csr\.cfg_bin_offset\[0\]\$[A-Za-z0-9_]* /,/;/s/\.SI([^)]*)/.SI(scan_en)/
