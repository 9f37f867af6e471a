# The completion takes the read result from the core one fabric cycle late.
s/^module reg_bridge \(/module reg_bridge_mutant (/m;
s/        fab_rdata <= result_data;\n/        fab_rdata <= fab_rdata;\n/ or die "fab_rdata update not found\n";
