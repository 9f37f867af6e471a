# The test enable of the FFT's clock gate tied low, so its flops get no clock in shift.
/ \\u_cg_fft\.u_icg /,/;/s/\.SE([^)]*)/.SE(1'b0)/
