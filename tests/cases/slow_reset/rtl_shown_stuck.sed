# The input of the synchronizer of the fabric's CORE_IN_RESET into clk_core tied high, so its output
# stays high and the core stops waiting for the fabric at the end of its stretched reset.
/^  sync_2ff u_shown_sync ($/,/^  );$/s/^    \.d   ([^)]*),$/    .d   (1'b1),/
