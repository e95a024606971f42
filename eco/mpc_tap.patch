--- a/rtl/top/mpc_tap.sv
+++ b/rtl/top/mpc_tap.sv
@@ -202,9 +202,6 @@
       sent_q <= 1'b0;
       start_pending_q <= 1'b0;
       req_q <= 1'b0;
-      run_q <= 1'b0;
-      bg_q <= '0;
-      sel_q <= '0;
     end else begin
       if (update_ctrl) begin
         sent_q <= 1'b0;
@@ -214,15 +211,22 @@
       start_pending_q <= (start_pending_q && !raise) || (update_ctrl && dr_q[0]);
       if (raise) begin
         req_q <= 1'b1;
-        run_q <= start_pending_q;
-        bg_q <= ctrl_bg_q;
-        sel_q <= ctrl_sel_q;
       end else if (ack_tck) begin
         req_q <= 1'b0;
       end
     end
   end
 
+  // the start word has no reset, so that trst_n during a transfer cannot
+  // change it while the core may still take the request
+  always_ff @(posedge tck) begin
+    if (raise) begin
+      run_q <= start_pending_q;
+      bg_q <= ctrl_bg_q;
+      sel_q <= ctrl_sel_q;
+    end
+  end
+
   assign start_req = req_q;
   assign start_run = run_q;
   assign start_bg = bg_q;
