--- a/rtl/top/mpc_bist_seq.sv
+++ b/rtl/top/mpc_bist_seq.sv
@@ -76,14 +76,13 @@
   logic        next_ren;
 
   // start from the TAP
-  // the request synchronizer leaves reset high, and a request still up after a
-  // core reset is acknowledged without effect, so the start is dropped and the
-  // TAP side is not left waiting even if tck stopped meanwhile
-  mpc_sync2 #(
-    .RESET_VALUE(1'b1)
-  ) u_req_sync (
+  // the request synchronizer has no reset, so it follows the request through
+  // a core reset; the sequencer arms on the first edge after mem_rst_n rises
+  // that sees the request low, and a request still up from before the reset
+  // is acknowledged without effect, so the TAP side is not left waiting
+  mpc_sync2 u_req_sync (
     .clk  (clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d    (start_req),
     .q    (req_core)
   );
@@ -93,14 +92,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ack_q <= 1'b0;
-      armed_q <= 1'b0;
     end else begin
-      if (!req_core) begin
-        armed_q <= 1'b1;
-        ack_q <= 1'b0;
-      end else begin
-        ack_q <= 1'b1;
-      end
+      ack_q <= req_core;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!mem_rst_n) begin
+      armed_q <= 1'b0;
+    end else if (!req_core) begin
+      armed_q <= 1'b1;
     end
   end
 
