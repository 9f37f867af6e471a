# expect: core reset B .*: CORE_RESET_SEEN late
s/if (asked_once) begin/if (1'b1) begin/
