deliberate test bug for make eco-fault-late, which applies it to a scratch copy of the patched design: SWAP_HOLD acts one line cycle late on both set and clear

--- a/rtl/hn_swap.sv
+++ b/rtl/hn_swap.sv
@@ -69,10 +69,20 @@
   logic last_frame_start;
   logic last_frame_end;
   logic hold_now;
+  logic swap_hold_late;
+
+  // Deliberate test bug: SWAP_HOLD takes effect one line cycle late, on both set and clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      swap_hold_late <= 1'b0;
+    end else begin
+      swap_hold_late <= swap_hold;
+    end
+  end
 
   assign last_frame_start = evt_valid && evt_last && (evt_sub == 6'd0);
   assign last_frame_end = evt_valid && evt_block_end;
-  assign hold_now = (hold && locked) || last_frame_start || swap_hold;
+  assign hold_now = (hold && locked) || last_frame_start || swap_hold_late;
 
   // Capture from the write-back
   // Room is judged on the buffer as it stands at the start of the cycle, so that
