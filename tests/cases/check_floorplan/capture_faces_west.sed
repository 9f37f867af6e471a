# The capture buffer turned to R0, so its pins face the west edge instead of the capture logic.
/ u_capture\.u_buf\.u_mem fakeram_256x64 /s/ FN + HALO/ N + HALO/
