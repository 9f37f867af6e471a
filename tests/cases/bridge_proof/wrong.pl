# The fabric drops flush as soon as it has raised it, without waiting for the core's answer.
s/    end else if \(flush && flushed_seen\) begin\n      flush <= 1'b0;/    end else if (flush) begin\n      flush <= 1'b0;/ or die "flush update not found\n";
