--- a/tb/dpd_lse_tb.sv
+++ b/tb/dpd_lse_tb.sv
@@ -691,6 +691,7 @@
   logic [31:0] list_wdata  [0:1][0:MAX_TRANSFERS-1];
   logic [31:0] list_rdata  [0:1][0:MAX_TRANSFERS-1];
   int          list_resp  [0:1][0:MAX_TRANSFERS-1];
+  real         list_finish_ns [0:1][0:MAX_TRANSFERS-1];
   int          list_count [0:1];
   longint      list_start_edge [0:1];
   longint      list_end_edge [0:1];
@@ -766,6 +767,7 @@
           if (inflight >= 0) begin
             list_rdata[bank][inflight] = sampled_hrdata;
             list_resp[bank][inflight] = sampled_hresp ? RESP_ERROR : RESP_OKAY;
+            list_finish_ns[bank][inflight] = $realtime;
           end
           inflight = -1;
           if (issue < count) begin
@@ -1807,6 +1809,8 @@
     expect_reg(STATUS, status_value(1'b0, 1'b1, 0), "block offered after a core reset, no START");
 
     // a run after a core reset whose first block starts with the aligning pair folds and matches
+    // CORE_RESET_SEEN is cleared first, so that the wait below sees this reset and not the last one
+    reg_write(FAB_STATUS, 32'h1);
     core_reset_pulse(1);
     wait_core_ready("core reset before the last run");
     reg_write(FAB_STATUS, 32'h1);
@@ -1835,6 +1839,17 @@
     htrans = 2'b00;
   endtask
 
+  // Asserts rst_fab_n so that the clk_fab edge delay edges after the next one samples it first, for width edges.
+  task automatic fab_reset_window(input int delay, input int width);
+    @(posedge clk_fab);
+    repeat (delay) @(posedge clk_fab);
+    #(fab_drive_ns * 2.0);
+    rst_fab_n = 1'b0;
+    repeat (width) @(posedge clk_fab);
+    #(fab_drive_ns);
+    rst_fab_n = 1'b1;
+  endtask
+
   // A fabric reset of the given width while a transfer is in flight, then an access in the first cycle after.
   task automatic fab_reset_during(input logic [11:0] addr, input bit write, input int delay, input int width,
                                   input logic [11:0] next_addr, input logic [31:0] next_value, input string what,
@@ -1844,13 +1859,7 @@
     fork
       ahb_exec(0);
       begin
-        @(posedge clk_fab);
-        repeat (delay) @(posedge clk_fab);
-        #(fab_drive_ns * 2.0);
-        rst_fab_n = 1'b0;
-        repeat (width) @(posedge clk_fab);
-        #(fab_drive_ns);
-        rst_fab_n = 1'b1;
+        fab_reset_window(delay, width);
         list_clear(1);
         list_add(1, 1'b1, next_addr, next_value);
         list_add(1, 1'b0, next_addr, 32'h0);
@@ -2059,13 +2068,7 @@
       fork
         ahb_exec(0);
         begin
-          @(posedge clk_fab);
-          repeat (delay) @(posedge clk_fab);
-          #(fab_drive_ns * 2.0);
-          rst_fab_n = 1'b0;
-          repeat (1 + delay % 2) @(posedge clk_fab);
-          #(fab_drive_ns);
-          rst_fab_n = 1'b1;
+          fab_reset_window(delay, 1 + delay % 2);
           list_clear(1);
           list_add(1, 1'b1, BIN_OFFSET, value ^ 32'h1);
           list_add(1, 1'b0, BIN_OFFSET, 32'h0);
@@ -2090,13 +2093,7 @@
       fork
         ahb_exec(0);
         begin
-          @(posedge clk_fab);
-          repeat (delay) @(posedge clk_fab);
-          #(fab_drive_ns * 2.0);
-          rst_fab_n = 1'b0;
-          @(posedge clk_fab);
-          #(fab_drive_ns);
-          rst_fab_n = 1'b1;
+          fab_reset_window(delay, 1);
           list_clear(1);
           list_add(1, 1'b0, WEIGHT_BASE + 12'(8 * a + 4), 32'h0);
           list_add(1, 1'b0, WEIGHT_BASE + 12'(8 * a), 32'h0);
@@ -2313,6 +2310,290 @@
     finish_run(case_blocks, 0, DONE, "feedback slice run");
   endtask
 
+  // TEST: FABRIC RESET AT CLOCK RATIOS
+  real         plusarg_core_ns = 0.0;
+  real         ratio_core_ns = 0.0;          // clk_core period up to each reset
+  real         ratio_after_ns = 0.0;         // clk_core period from 4.6 clk_fab cycles after each release
+  bit          ratio_switch = 1'b0;
+  logic [31:0] trial_value [0:4];            // BIN_OFFSET, SHIFT_SCHED, cut write, later write, BLOCKS
+  int          trial_cut_resp = 0;
+  logic [31:0] trial_cut_rdata = 32'd0;
+  real         trial_release_ns = 0.0;
+  longint      trial_release_edge = 0;
+  int          trial_wait_min = 0;
+  int          trial_wait_max = 0;
+
+  function automatic longint fab_edge_at(input real time_ns);
+    return longint'((time_ns - fab_phase_ns) / fab_period_ns) + 1;
+  endfunction
+
+  // Stretches one low phase of clk_core so that a rising edge falls at edge_ns, or a whole number of
+  // period_ns before it, and runs the clock at period_ns from that edge on.
+  task automatic core_clock_place(input real edge_ns, input real period_ns);
+    real fall_ns;
+    real target_ns;
+    @(posedge clk_core);
+    fall_ns = $realtime + core_period_ns / 2.0;
+    target_ns = edge_ns;
+    while (target_ns - period_ns > fall_ns + period_ns / 4.0) target_ns = target_ns - period_ns;
+    if (target_ns < fall_ns + 0.01) begin
+      fail($sformatf("clk_core edge at %0.3f ns placed too late", edge_ns));
+      return;
+    end
+    #(core_period_ns / 4.0);
+    core_period_ns = 2.0 * (target_ns - fall_ns);
+    @(negedge clk_core);
+    #((target_ns - $realtime) / 2.0);
+    core_period_ns = period_ns;
+  endtask
+
+  // Four distinct nonzero 9-bit values and a BLOCKS value, so that a read returning another request's
+  // data is never mistaken for the right one.
+  task automatic pick_trial_values();
+    bit fresh;
+    for (int i = 0; i < 4; i++) begin
+      do begin
+        trial_value[i] = random32() & 32'h1FF;
+        fresh = trial_value[i] != 32'd0;
+        for (int k = 0; k < i; k++) if (trial_value[k] == trial_value[i]) fresh = 1'b0;
+      end while (!fresh);
+    end
+    trial_value[4] = 32'(1 + random32() % 8);
+  endtask
+
+  task automatic add_cut_access(input int bank, input int variant);
+    case (variant)
+      0: list_add(bank, 1'b0, BIN_OFFSET, 32'h0);
+      1: list_add(bank, 1'b1, BIN_OFFSET, trial_value[2]);
+      2: list_add(bank, 1'b0, SHIFT_SCHED, 32'h0);
+      default: list_add(bank, 1'b1, SHIFT_SCHED, trial_value[2]);
+    endcase
+  endtask
+
+  task automatic add_after_accesses(input int bank, input int variant);
+    case (variant)
+      0: begin
+        list_add(bank, 1'b0, SHIFT_SCHED, 32'h0);
+        list_add(bank, 1'b0, BIN_OFFSET, 32'h0);
+      end
+      1, 2: begin
+        list_add(bank, 1'b1, BIN_OFFSET, trial_value[3]);
+        list_add(bank, 1'b0, BIN_OFFSET, 32'h0);
+        list_add(bank, 1'b0, SHIFT_SCHED, 32'h0);
+      end
+      default: begin
+        list_add(bank, 1'b0, BIN_OFFSET, 32'h0);
+        list_add(bank, 1'b0, SHIFT_SCHED, 32'h0);
+        list_add(bank, 1'b0, SHIFT_SCHED, 32'h0);
+      end
+    endcase
+  endtask
+
+  function automatic string value_origin(input logic [31:0] value);
+    if (value === trial_value[0]) return " (BIN_OFFSET before the reset)";
+    if (value === trial_value[1]) return " (SHIFT_SCHED before the reset)";
+    if (value === trial_value[2]) return " (data of the cut write)";
+    if (value === trial_value[3]) return " (data of the write after the reset)";
+    return "";
+  endfunction
+
+  // A transfer after the reset must be OKAY and a read must return expected or other.
+  task automatic check_after(input int bank, input int index, input logic [31:0] expected, input logic [31:0] other,
+                             input string what);
+    string seen;
+    string wanted;
+    string kind;
+    bit    write;
+    write = list_write[bank][index];
+    kind = write ? "write" : "read";
+    seen = resp_name(list_resp[bank][index]);
+    if (list_resp[bank][index] == RESP_OKAY || list_resp[bank][index] == RESP_ERROR)
+      seen = $sformatf("%s 0x%08h%s at %0.3f ns (clk_fab edge %0d)", seen, list_rdata[bank][index],
+                       write ? "" : value_origin(list_rdata[bank][index]), list_finish_ns[bank][index],
+                       fab_edge_at(list_finish_ns[bank][index]));
+    wanted = write ? "OKAY" : expected === other ? $sformatf("OKAY 0x%08h", expected)
+                                                 : $sformatf("OKAY 0x%08h or 0x%08h", expected, other);
+    check(list_resp[bank][index] == RESP_OKAY && (write || list_rdata[bank][index] === expected || list_rdata[bank][index] === other),
+          $sformatf("%s: %s of %s, transfer %0d from the first clk_fab cycle after the reset (released at edge %0d, %0.3f ns): %s, expected %s",
+                    what, kind, reg_name(list_addr[bank][index]), index, trial_release_edge, trial_release_ns,
+                    seen, wanted));
+  endtask
+
+  // A fabric reset is first sampled delay clk_fab edges after the edge that ends the address phase of a
+  // core-window access, with a clk_core edge phase clk_fab periods ahead of that sample. The variant's
+  // accesses follow from the first clk_fab cycle after the reset. A second reset, second_delay edges after
+  // the first release, cuts a read issued in that cycle, and the variant's accesses then follow the second.
+  task automatic ratio_trial(input int variant, input int delay, input int width, input real phase, input int second_delay,
+                             input string what);
+    real    drop_ns;
+    longint drop_edge;
+    longint lead;
+    int     bank;
+    int     waited;
+    bit     cut_write;
+    string  cut_kind;
+    logic [11:0] cut_addr;
+    logic [31:0] cut_value;
+    logic [31:0] shift_value;
+
+    pick_trial_values();
+    reg_write(BIN_OFFSET, trial_value[0]);
+    reg_write(SHIFT_SCHED, trial_value[1]);
+    if (second_delay > 0) reg_write(BLOCKS, trial_value[4]);
+    list_clear(0);
+    add_cut_access(0, variant);
+    cut_write = list_write[0][0];
+    cut_addr = list_addr[0][0];
+    cut_kind = cut_write ? "write" : "read";
+    cut_value = cut_write ? trial_value[2] : cut_addr == BIN_OFFSET ? trial_value[0] : trial_value[1];
+    bank = second_delay > 0 ? 0 : 1;
+
+    // clk_core phase against the clk_fab edge that samples the reset
+    @(posedge clk_fab);
+    lead = longint'((1.5 * core_period_ns + 1.25 * ratio_core_ns) / fab_period_ns) + longint'(delay) + 5;
+    drop_edge = fab_edge_at($realtime) + lead;
+    drop_ns = $realtime + lead * fab_period_ns;
+    core_clock_place(drop_ns - phase * fab_period_ns, ratio_core_ns);
+    while (fab_edge_at($realtime) < drop_edge - longint'(delay) - 2) @(posedge clk_fab);
+    #(fab_drive_ns);
+
+    fork
+      ahb_exec(0);
+      begin
+        fab_reset_window(delay, width);
+        trial_release_ns = $realtime;
+        trial_release_edge = fab_edge_at($realtime) + 1;
+        trial_cut_resp = list_resp[0][0];
+        trial_cut_rdata = list_rdata[0][0];
+        list_clear(1);
+        if (second_delay > 0) begin
+          list_add(1, 1'b0, BLOCKS, 32'h0);
+          fork
+            ahb_exec(1, 1'b1);
+            begin
+              repeat (second_delay) @(posedge clk_fab);
+              #(fab_drive_ns);
+              rst_fab_n = 1'b0;
+              @(posedge clk_fab);
+              #(fab_drive_ns);
+              rst_fab_n = 1'b1;
+              trial_release_ns = $realtime;
+              trial_release_edge = fab_edge_at($realtime) + 1;
+              list_clear(0);
+              add_after_accesses(0, variant);
+              ahb_exec(0, 1'b1);
+            end
+          join
+        end else begin
+          add_after_accesses(1, variant);
+          ahb_exec(1, 1'b1);
+        end
+      end
+      if (ratio_switch) begin
+        #(drop_ns + (width + 4.6) * fab_period_ns - $realtime);
+        core_period_ns = ratio_after_ns;
+      end
+    join
+
+    // the cut access
+    check(trial_cut_resp == RESP_DROPPED || (trial_cut_resp == RESP_OKAY && (cut_write || trial_cut_rdata === cut_value)),
+          $sformatf("%s: %s of %s met by the reset: %s 0x%08h, expected dropped or OKAY%s", what, cut_kind,
+                    reg_name(cut_addr),
+                    resp_name(trial_cut_resp), trial_cut_rdata, cut_write ? "" : $sformatf(" 0x%08h", cut_value)));
+    if (second_delay > 0)
+      check(list_resp[1][0] == RESP_DROPPED || (list_resp[1][0] == RESP_OKAY && list_rdata[1][0] === trial_value[4]),
+            $sformatf("%s: read of BLOCKS from the first clk_fab cycle after the first reset, met by the second: %s 0x%08h%s at %0.3f ns (clk_fab edge %0d), expected dropped or OKAY 0x%08h",
+                      what, resp_name(list_resp[1][0]), list_rdata[1][0], value_origin(list_rdata[1][0]), list_finish_ns[1][0],
+                      fab_edge_at(list_finish_ns[1][0]), trial_value[4]));
+
+    // the accesses after the reset
+    case (variant)
+      0: begin
+        check_after(bank, 0, trial_value[1], trial_value[1], what);
+        check_after(bank, 1, trial_value[0], trial_value[0], what);
+      end
+      1, 2: begin
+        check_after(bank, 0, 32'h0, 32'h0, what);
+        check_after(bank, 1, trial_value[3], trial_value[3], what);
+        check_after(bank, 2, trial_value[1], trial_value[1], what);
+      end
+      default: begin
+        // A cut write may or may not take effect, but not after a later read saw it missing.
+        shift_value = trial_cut_resp == RESP_OKAY ? trial_value[2] : trial_value[1];
+        check_after(bank, 0, trial_value[0], trial_value[0], what);
+        check_after(bank, 1, trial_value[2], shift_value, what);
+        check_after(bank, 2, list_rdata[bank][1], list_rdata[bank][1], what);
+      end
+    endcase
+    if (list_resp[bank][0] == RESP_OKAY) begin
+      waited = int'(fab_edge_at(list_finish_ns[bank][0]) - trial_release_edge);
+      if (waited < trial_wait_min) trial_wait_min = waited;
+      if (waited > trial_wait_max) trial_wait_max = waited;
+    end
+  endtask
+
+  // Resets across a core-window access at one clk_core period, then second resets across the first access
+  // after a reset. With switching, clk_core changes to after_ns 4.6 clk_fab cycles after each release.
+  task automatic ratio_sweep(input real core_ns, input bit switching, input real after_ns, input string what);
+    int  access_fab;
+    int  trials;
+    int  second_max;
+    real phase;
+    ratio_core_ns = core_ns;
+    ratio_after_ns = after_ns;
+    ratio_switch = switching;
+    core_period_ns = core_ns;
+    trial_wait_min = 1 << 30;
+    trial_wait_max = 0;
+    trials = 0;
+
+    // access length without a reset
+    list_clear(0);
+    list_add(0, 1'b0, STATUS, 32'h0);
+    ahb_exec(0);
+    access_fab = int'(list_end_edge[0] - list_start_edge[0]);
+
+    // one reset, from the address phase to past the end of the access
+    for (int delay = 0; delay <= access_fab + 2; delay++) begin
+      phase = 0.1 + 0.8 * real'(random32() % 1000) / 1000.0;
+      ratio_trial(delay % 4, delay, switching ? 1 : 1 + delay % 2, phase, 0,
+                  $sformatf("%s, reset %0d clk_fab cycles into the access", what, delay));
+      trials++;
+    end
+
+    // a second reset while the first access after a reset waits for the bridge
+    second_max = trial_wait_max + 1;
+    for (int second = 1; second <= second_max; second++) begin
+      phase = 0.1 + 0.8 * real'(random32() % 1000) / 1000.0;
+      ratio_trial(second % 4, 2, 1, phase, second,
+                  $sformatf("%s, second reset %0d clk_fab cycles after the first", what, second));
+      trials++;
+    end
+    $display("%s: clk_core %0.4f ns, clk_fab %0.4f ns, access %0d clk_fab cycles, %0d trials, first access after a reset done %0d to %0d cycles after the release",
+             what, core_ns, fab_period_ns, access_fab, trials, trial_wait_min, trial_wait_max);
+    core_period_ns = plusarg_core_ns;
+    ratio_switch = 1'b0;
+  endtask
+
+  task automatic test_fab_reset_ratio();
+    bit ok;
+    start_test("single", ok);
+    if (!ok) return;
+    plusarg_core_ns = core_period_ns;
+    ratio_sweep(fab_period_ns, 1'b0, 0.0, "clk_core equal to clk_fab");
+    ratio_sweep(3.0 * fab_period_ns, 1'b0, 0.0, "clk_core at a third of clk_fab");
+
+    // At 3.5 clk_fab periods, a request that a clk_core edge catches just before a one-cycle reset is taken
+    // up by the core 6 to 7 clk_fab cycles after the reset. The clock then speeds up, so that the core has
+    // read the cut request before the access after the reset is handed over.
+    ratio_sweep(3.5 * fab_period_ns, 1'b1, fab_period_ns, "clk_core from 3.5 clk_fab periods to equal to clk_fab");
+
+    expect_reg(FAB_STATUS, 32'h0, "after the fabric resets");
+    expect_reg(STATUS, status_value(1'b0, monitor_state == MONITOR_ALIGNED, 0), "after the fabric resets");
+    expect_reg(IRQ_STATUS, 32'h0, "after the fabric resets");
+    expect_irq(1'b0, "after the fabric resets");
+  endtask
+
   // MAIN
   // Each test runs in its own process, which keeps every generated function of a moderate size.
   bit test_started = 1'b0;
@@ -2330,7 +2611,7 @@
     test_started = 1'b1;
     case (test_name)
       "workload", "idle", "single", "wrap", "saturate", "maxsum", "short", "core_reset", "fab_reset", "bridge_sweep",
-      "stream_errors", "fb_slice", "ahb_collisions": ;
+      "stream_errors", "fb_slice", "ahb_collisions", "fab_reset_ratio": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -2383,6 +2664,7 @@
     wait (test_started);
     if (test_name == "fab_reset") begin
       test_fab_reset();
+      test_fab_reset_ratio();
       end_test();
     end
   end
@@ -2394,6 +2676,14 @@
       end_test();
     end
   end
+
+  initial begin : run_fab_reset_ratio
+    wait (test_started);
+    if (test_name == "fab_reset_ratio") begin
+      test_fab_reset_ratio();
+      end_test();
+    end
+  end
 
   initial begin : run_stream_errors
     wait (test_started);
