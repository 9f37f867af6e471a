# The response to a weight access no longer waits for the table's acknowledge.
s/^module csr #\(/module csr_mutant #(/m;
s/\|\| \(weight_wait && wt_ack\) \|\|/|| weight_wait ||/ or die "core_done term not found\n";
