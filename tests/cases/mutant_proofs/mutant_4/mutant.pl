# weight_wait takes 1 at every edge out of reset
s/^module csr #\(/module csr_mutant #(/m;
s/if \(weight_access\) begin\n\s*weight_wait <= 1'b1;\n\s*end else if \(wt_ack\) begin\n\s*weight_wait <= 1'b0;\n\s*end/weight_wait <= 1'b1;/ or die "weight_wait update not found\n";
