# The fabric aborts a raised request too when it sees the core in reset, as release 1.0 did.
s/  wire abort = waiting && !request && fab_core_in_reset;/  wire abort = waiting && fab_core_in_reset;/ or die "abort not found\n";
