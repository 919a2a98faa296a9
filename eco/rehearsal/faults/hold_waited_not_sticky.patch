deliberate test bug, applied to a scratch copy of the rehearsal's patched design after its RTL patch: HOLD_WAITED follows the hold-wait condition instead of holding until the next CTRL write

--- a/rtl/hn_regs.sv
+++ b/rtl/hn_regs.sv
@@ -212,8 +212,9 @@
       hold_waited <= 1'b0;
     end else if (do_write && sel_ctrl) begin
       hold_waited <= 1'b0;
-    end else if (swap_hold && row_waiting) begin
-      hold_waited <= 1'b1;
+    end else begin
+      // Deliberate test bug: the flag follows the hold-wait condition instead of holding
+      hold_waited <= swap_hold && row_waiting;
     end
   end
 
