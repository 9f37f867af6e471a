# The first change of the answer always ends the handshake, also after a core reset that began
# while the handshake before was open, so a sample taken before the reset can end it.
s/      if \(reset_shown \|\| \(port_seen && one_change\)\) begin\n        one_change <= 1'b1;/      if (1'b1) begin\n        one_change <= 1'b1;/ or die "one_change set not found\n";
