s/check(data\[0\] === 1'b1, \$sformatf("%s: CORE_RESET_SEEN not set/check(1'b1, $sformatf("%s: CORE_RESET_SEEN not set/
