# expect: power-up: CORE_IN_RESET still read 1
# expect: power-up: core-window write of BIN_OFFSET ended ERROR
s/reset_shown <= 1'b1;/reset_shown <= 1'b0;/
