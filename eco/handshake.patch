diff --git a/rtl/rs_ahb_core.sv b/rtl/rs_ahb_core.sv
index 86845ff..8cc7b21 100644
--- a/rtl/rs_ahb_core.sv
+++ b/rtl/rs_ahb_core.sv
@@ -32,7 +32,9 @@ module rs_ahb_core
   localparam logic [11:0] CONFIG_ADDR = 12'h050;
 
   logic              req_seen;
-  logic              seen_low;      // req was low since reset
+  logic [2:0]        settle;        // cycles since reset, up to 7
+  logic              settled;
+  logic              seen_low;      // req was low since settled
   logic              start;
   logic              access;
   logic              capture_clk;
@@ -66,8 +68,21 @@ module rs_ahb_core
     .q     (req_seen)
   );
 
-  // A request that was already high when the core left reset belongs to a
-  // transfer that the fabric side has ended with an error, so it is skipped.
+  // The fabric side sees a core reset up to three of its cycles late, and
+  // until then it can raise the request of a transfer that it will end with
+  // an error. That request rises within 6.5 ns of the reset edge. The core
+  // side waits seven cycles after its own reset, 11.7 ns after the edge of a
+  // one-cycle reset, and then acts only on a request that it has seen low.
+  // The fabric side raises no new request within 17 ns of the release.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      settle <= '0;
+    end else if (!settled) begin
+      settle <= settle + 3'd1;
+    end
+  end
+
+  assign settled = &settle;
   assign start = req_seen & seen_low & ~ack & ~access;
 
   always_ff @(posedge core_clk) begin
@@ -76,7 +91,7 @@ module rs_ahb_core
       access <= 1'b0;
       ack <= 1'b0;
     end else begin
-      if (!req_seen) begin
+      if (settled && !req_seen) begin
         seen_low <= 1'b1;
       end
       access <= start;
diff --git a/rtl/rs_ahb_slave.sv b/rtl/rs_ahb_slave.sv
index 7836e46..19ab8cc 100644
--- a/rtl/rs_ahb_slave.sv
+++ b/rtl/rs_ahb_slave.sv
@@ -78,8 +78,10 @@ module rs_ahb_slave (
   // cycles (3.2 ns) after the reset edge. Requests are held for three cycles
   // after the reset, so the first one rests on a sample of ack taken 5 ns
   // after that edge, and a stale acknowledge cannot end the next transfer.
+  // They are held as long after the core domain leaves reset, so that no
+  // request rises before the core side has begun to watch for a low one.
   always_ff @(posedge fabric_clk) begin
-    if (!fabric_rst_n) begin
+    if (!fabric_rst_n || !core_run_q2) begin
       settle <= '0;
     end else if (!settled) begin
       settle <= settle + 2'd1;
