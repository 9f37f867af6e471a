--- a/rtl/reg_bridge.v
+++ b/rtl/reg_bridge.v
@@ -28,28 +28,27 @@
   input  wire        core_error
 );
 
-  // Fabric cycles after a fabric reset before a request may rise. The
-  // synchronizers restart at 0, while the core can still take up a request
-  // that the reset cut short or still hold its acknowledge. Either settles
-  // within three core cycles, and the synchronizers need two more fabric cycles.
-  localparam HOLDOFF = 3'd7;
-
   wire rst_fab = !rst_fab_n;
 
   reg        request;           // to the core
   reg        held_write;
   reg [11:2] held_addr;
   reg [31:0] held_wdata;
-  reg [2:0]  holdoff;
+  reg        flush;             // to the core
+  reg        flush_started;     // flush raised since the fabric reset
 
   reg        acknowledge;       // to the fabric
   reg        core_busy;         // to the fabric
   reg [31:0] result_data;       // to the fabric
   reg        result_error;      // to the fabric
+  reg        flushed;           // to the fabric
+  reg        core_held;         // to the fabric
 
   wire ack_seen;
   wire busy_seen;
   wire request_seen;
+  wire flushed_seen;
+  wire flush_seen;
 
   // SYNCHRONIZERS
   sync_2ff u_ack_sync (
@@ -69,7 +68,7 @@
   sync_2ff u_reset_sync (
     .clk (clk_fab),
     .rst (rst_fab),
-    .d   (core_in_reset),
+    .d   (core_held),
     .q   (fab_core_in_reset)
   );
 
@@ -80,28 +79,58 @@
     .q   (fab_irq_core)
   );
 
-  // Resets to 1, so that only a request seen low after the reset arms the core side.
+  // Resets to 1, so that only a flushed seen low after the reset starts a flush.
   sync_2ff #(
     .RESET_VALUE (1'b1)
-  ) u_request_sync (
+  ) u_flushed_sync (
+    .clk (clk_fab),
+    .rst (rst_fab),
+    .d   (flushed),
+    .q   (flushed_seen)
+  );
+
+  sync_2ff u_flush_sync (
     .clk (clk_core),
     .rst (rst),
+    .d   (flush),
+    .q   (flush_seen)
+  );
+
+  // Not reset, so that right after a core reset the core sees whether a request is still up
+  // and answers it with an error. A reset value would answer a request that is not there.
+  sync_2ff u_request_sync (
+    .clk (clk_core),
+    .rst (1'b0),
     .d   (request),
     .q   (request_seen)
   );
 
   // FABRIC SIDE
-  wire settled = holdoff == HOLDOFF;
-  wire waiting = fab_request && !fab_done && settled;
-  wire raise = waiting && !request && !ack_seen && !busy_seen && !fab_core_in_reset;
-  wire abort = waiting && fab_core_in_reset;
-  wire complete = waiting && request && ack_seen && !fab_core_in_reset;
+  // A fabric reset can cut a request that the core has taken up or still
+  // acknowledges. The fabric then runs a flush with the core: flush stays low
+  // until flushed is seen low, rises until flushed is seen high, and falls
+  // again, and no request rises until flushed is seen low once more. The core
+  // answers only from idle with the request seen low. Each step waits for a
+  // level that the other side set after the step before, so the handshake
+  // holds at any ratio of the clocks and across another fabric reset at any
+  // point. A raised request is never aborted: the core answers it, with an
+  // error if a core reset left it unarmed, so that the fabric and the core
+  // always agree on whether it was carried out.
+  wire settled = flush_started && !flush && !flushed_seen;
+  wire waiting = fab_request && !fab_done;
+  wire raise = waiting && settled && !request && !ack_seen && !busy_seen && !fab_core_in_reset;
+  wire abort = waiting && !request && fab_core_in_reset;
+  wire complete = waiting && request && ack_seen;
 
   always @(posedge clk_fab) begin
     if (rst_fab) begin
-      holdoff <= 3'd0;
-    end else if (!settled) begin
-      holdoff <= holdoff + 3'd1;
+      flush <= 1'b0;
+      flush_started <= 1'b0;
+    end else if (!flush_started && !flushed_seen) begin
+      flush <= 1'b1;
+      flush_started <= 1'b1;
+    end else if (flush && flushed_seen) begin
+      flush <= 1'b0;
     end
   end
 
@@ -146,6 +175,25 @@
   reg [1:0] state;
   reg       armed;
 
+  // The fabric sees the core in reset until the core has re-armed, and raises nothing
+  // meanwhile. A request raised before it saw the reset is answered with an error.
+  always @(posedge clk_core) begin
+    if (rst) begin
+      core_held <= 1'b1;
+    end else begin
+      core_held <= core_in_reset || !armed;
+    end
+  end
+
+  // Idle with the request seen low, so that nothing cut by a fabric reset is left.
+  always @(posedge clk_core) begin
+    if (rst) begin
+      flushed <= 1'b0;
+    end else begin
+      flushed <= flush_seen && state == IDLE && !request_seen;
+    end
+  end
+
   always @(posedge clk_core) begin
     if (rst) begin
       state <= IDLE;
@@ -156,7 +204,7 @@
       acknowledge <= 1'b0;
     end else begin
       core_req <= 1'b0;
-      if (!request_seen) begin
+      if (!request_seen && !core_in_reset) begin
         armed <= 1'b1;
       end
       case (state)
@@ -165,6 +213,10 @@
             state <= LAUNCH;
             core_active <= 1'b1;
             core_busy <= 1'b1;
+          end else if (request_seen && !core_in_reset) begin
+            state <= HOLD;
+            core_busy <= 1'b1;
+            acknowledge <= 1'b1;
           end
         end
         LAUNCH: begin
@@ -208,6 +260,8 @@
     if (state == SERVE && core_done) begin
       result_data <= core_rdata;
       result_error <= core_error;
+    end else if (state == IDLE && !armed && request_seen && !core_in_reset) begin
+      result_error <= 1'b1;
     end
   end
 
