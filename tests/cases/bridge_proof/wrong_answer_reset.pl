# The fabric also answers at an edge in fabric reset, which clears CORE_RESET_SEEN.
s/    if \(!rst_fab && fab_core_in_reset\) begin\n      answer <= ask_seen;/    if (fab_core_in_reset) begin\n      answer <= ask_seen;/ or die "answer enable not found\n";
