# run_start holds once set, so the sums stay clear through the run.
s/^module sequencer #\(/module sequencer_mutant #(/m;
s/run_start <= start_seen;/run_start <= start_seen || run_start;/ or die "run_start update not found\n";
