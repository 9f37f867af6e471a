# The core ends the level at the first answer of 1, which can still come from a sample taken
# before the reset.
s/          if \(asked_once\) begin\n            reset_shown <= 1'b1;/          begin\n            reset_shown <= 1'b1;/ or die "second answer not found\n";
