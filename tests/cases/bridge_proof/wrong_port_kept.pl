# The core reset port leaves reset_shown set, so a reset after an ended handshake waits for none.
s/(    if \(core_reset\) begin\n)      reset_shown <= 1'b0;\n/$1/ or die "reset_shown clear not found\n";
