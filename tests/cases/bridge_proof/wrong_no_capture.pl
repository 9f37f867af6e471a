# The core does not ask again at the first edge after the port register, so an answer left
# from before the reset can end the handshake.
s/    end else if \(port_seen\) begin\n      if \(answer_seen\) begin\n        ask <= 1'b0;\n      end else begin\n        ask <= 1'b1;\n      end\n// or die "ask capture not found\n";
