# The core reset leaves reset_shown set, so only the first reset waits for the fabric.
s/(      core_held <= 1'b1;\n(?:      \w+ <= 1'b0;\n)*?)      reset_shown <= 1'b0;\n/$1/ or die "reset_shown reset not found\n";
