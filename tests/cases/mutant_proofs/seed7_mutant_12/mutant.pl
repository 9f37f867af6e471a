# run_start is set, not cleared, in reset
s/^module sequencer #\(/module sequencer_mutant #(/m;
s/run_start <= 1'b0;/run_start <= 1'b1;/ or die "run_start reset not found\n";
