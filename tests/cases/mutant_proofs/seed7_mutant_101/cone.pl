# The mutant, with fold_entry added into fold_re
s/^module gram_lane #\(/module gram_lane_mutant #(/m;
s/(    if \(stage_last\[10\]\) begin\n)      fold_entry <= fold_count;\n/$1/ or die "fold_entry load not found\n";
s/(  \/\/ CHECKS\n)/  always \@(posedge clk) begin\n    if (!stage_last[10]) begin\n      fold_entry <= fold_count;\n    end\n  end\n\n$1/ or die "CHECKS section not found\n";
s/fold_re <= bin_sum_re;/fold_re <= bin_sum_re + {37'd0, fold_entry};/ or die "fold_re load not found\n";
