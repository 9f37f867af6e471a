/^      core_reset_seen <= 1'b0;$/d
