# fold_entry is loaded a stage late, with the count after the fold
s/^module gram_lane #\(/module gram_lane_mutant #(/m;
s/(    if \(stage_last\[10\]\) begin\n)      fold_entry <= fold_count;\n/$1/ or die "fold_entry load not found\n";
s/(  \/\/ CHECKS\n)/  always \@(posedge clk) begin\n    if (fold_valid) begin\n      fold_entry <= fold_count;\n    end\n  end\n\n$1/ or die "CHECKS section not found\n";
