s/^module capture #(/module capture_mutant #(/
s/wire       head_accesses = head_frame <= LAST_FRAME;/wire       head_accesses = {head_frame[2:1], 1'b0} <= LAST_FRAME;/
