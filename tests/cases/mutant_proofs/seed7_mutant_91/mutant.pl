# fab_rdata takes result_data in every cycle without an abort or a completion, and holds at a completion
s/^module reg_bridge \(/module reg_bridge_mutant (/m;
s/(      end else if \(complete\) begin\n        fab_error <= result_error;\n)        fab_rdata <= result_data;\n(      end\n)/$1$2      if (!abort && !complete) begin\n        fab_rdata <= result_data;\n      end\n/ or die "fab_rdata update not found\n";
