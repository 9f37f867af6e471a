# block_begin also pulses at the start of a run.
s/^module sequencer #\(/module sequencer_mutant #(/m;
s/block_begin <= block_start;/block_begin <= block_start || start_seen;/ or die "block_begin update not found\n";
