s/^module capture #(/module capture_mutant #(/
s/wire       head_accesses = head_frame <= LAST_FRAME;/wire       head_accesses = {1'b0, head_frame[1:0]} <= LAST_FRAME;/
