/^  sync_2ff u_reset_sync ($/,/^  );$/s/^    \.rst (rst_fab),$/    .rst (1'b0),/
