# The fabric answers at every edge out of reset, also where it takes the level's copy low.
s/    if \(!rst_fab && fab_core_in_reset\) begin\n      answer <= ask_seen;/    if (!rst_fab) begin\n      answer <= ask_seen;/ or die "answer enable not found\n";
