# expect: core reset B .*: CORE_RESET_SEEN late
# expect: core reset B .*: irq late
s/if (ask) begin/if (1'b1) begin/
s/if (asked_once) begin/if (1'b1) begin/
