# expect: CORE_IN_RESET ended late
s/if (reset_shown || (port_seen && one_change)) begin/if (1'b0) begin/
