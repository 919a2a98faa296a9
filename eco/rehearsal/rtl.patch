diff --git a/rtl/hearnet.sv b/rtl/hearnet.sv
index 0a91444..d04a50e 100644
--- a/rtl/hearnet.sv
+++ b/rtl/hearnet.sv
@@ -226,6 +226,7 @@ module hearnet (
   // Swap engine
   logic swap_busy;
   logic row_done;
+  logic row_waiting;
 
   hn_swap u_swap (
     .clk(clk_line_tree),
@@ -250,7 +251,8 @@ module hearnet (
     .coef_data(coef_data),
     .coef_cmd(coef_cmd),
     .busy(swap_busy),
-    .row_done(row_done)
+    .row_done(row_done),
+    .row_waiting(row_waiting)
   );
 
   // Register ring
@@ -279,6 +281,7 @@ module hearnet (
     .ready(ready),
     .locked(locked),
     .swap_busy(swap_busy),
+    .row_waiting(row_waiting),
     .cnt_sample(cnt_sample),
     .cnt_error(cnt_error),
     .cnt_overrun(cnt_overrun),
diff --git a/rtl/hn_regs.sv b/rtl/hn_regs.sv
index 5e5321c..ec05816 100644
--- a/rtl/hn_regs.sv
+++ b/rtl/hn_regs.sv
@@ -23,6 +23,7 @@ module hn_regs (
   input  logic         ready,
   input  logic         locked,
   input  logic         swap_busy,
+  input  logic         row_waiting,
   input  logic         cnt_sample,
   input  logic         cnt_error,
   input  logic         cnt_overrun,
@@ -46,7 +47,7 @@ module hn_regs (
   output logic [3:0]   step_slow
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h484E_0002;
+  localparam logic [31:0] ID_VALUE = 32'h484E_0003;
   localparam logic [7:0] STATUS_DONE = 8'h00;
   localparam logic [7:0] STATUS_NOT_READY = 8'h01;
   localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
@@ -202,6 +203,20 @@ module hn_regs (
     end
   end
 
+  // Hold-wait flag
+  // A CTRL write clears the flag in its write cycle, even when the hold would set it there.
+  logic hold_waited;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_waited <= 1'b0;
+    end else if (do_write && sel_ctrl) begin
+      hold_waited <= 1'b0;
+    end else if (swap_hold && row_waiting) begin
+      hold_waited <= 1'b1;
+    end
+  end
+
   // Counters
   // They also stay clear while the memories are cleared, whatever the pulses do.
   logic [31:0] samples;
@@ -324,7 +339,7 @@ module hn_regs (
       read_value[7:4] = step_slow;
     end
     if (sel_status) begin
-      read_value[2:0] = {swap_busy, locked, ready};
+      read_value[3:0] = {hold_waited, swap_busy, locked, ready};
     end
     if (sel_samples) begin
       read_value = samples;
diff --git a/rtl/hn_swap.sv b/rtl/hn_swap.sv
index 9f265e7..2e39431 100644
--- a/rtl/hn_swap.sv
+++ b/rtl/hn_swap.sv
@@ -35,7 +35,8 @@ module hn_swap (
 
   // Status
   output logic                          busy,
-  output logic                          row_done
+  output logic                          row_done,
+  output logic                          row_waiting
 );
 
   import hn_pkg::*;
@@ -247,6 +248,10 @@ module hn_swap (
   end
 
   // Status
+  // A row going out always holds slot head, so a row waits when the buffer is full, or
+  // when it holds a row and nothing is going out.
+  assign row_waiting = !room || ((slot_valid != '0) && !sending);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b0;
