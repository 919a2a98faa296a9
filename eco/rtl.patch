diff --git a/rtl/hearnet.sv b/rtl/hearnet.sv
index 62e04c5..0a91444 100644
--- a/rtl/hearnet.sv
+++ b/rtl/hearnet.sv
@@ -72,6 +72,7 @@ module hearnet (
 
   // Configuration
   logic       adapt_en;
+  logic       swap_hold;
   logic [6:0] block_frames;
   logic [3:0] margin;
   logic [3:0] swap_blocks;
@@ -239,6 +240,7 @@ module hearnet (
     .dec_sub(dec_sub),
     .dec_mark(dec_mark),
     .dec_cancel(dec_cancel),
+    .swap_hold(swap_hold),
     .wb_valid(wb_valid),
     .wb_sub(wb_sub),
     .wb_row(wb_row),
@@ -286,6 +288,7 @@ module hearnet (
     .st_rd_sub(st_rd_sub),
     .st_rd_row(st_rd_row),
     .adapt_en(adapt_en),
+    .swap_hold(swap_hold),
     .block_frames(block_frames),
     .margin(margin),
     .swap_blocks(swap_blocks),
diff --git a/rtl/hn_regs.sv b/rtl/hn_regs.sv
index 02f69fe..5e5321c 100644
--- a/rtl/hn_regs.sv
+++ b/rtl/hn_regs.sv
@@ -36,6 +36,7 @@ module hn_regs (
 
   // Configuration
   output logic         adapt_en,
+  output logic         swap_hold,
   output logic [6:0]   block_frames,
   output logic [3:0]   margin,
   output logic [3:0]   swap_blocks,
@@ -45,7 +46,7 @@ module hn_regs (
   output logic [3:0]   step_slow
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h484E_0001;
+  localparam logic [31:0] ID_VALUE = 32'h484E_0002;
   localparam logic [7:0] STATUS_DONE = 8'h00;
   localparam logic [7:0] STATUS_NOT_READY = 8'h01;
   localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
@@ -172,6 +173,7 @@ module hn_regs (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       adapt_en <= 1'b1;
+      swap_hold <= 1'b0;
       block_frames <= 7'd16;
       margin <= 4'd2;
       swap_blocks <= 4'd4;
@@ -182,6 +184,7 @@ module hn_regs (
     end else if (do_write) begin
       if (sel_ctrl) begin
         adapt_en <= cmd_low[0];
+        swap_hold <= cmd_low[1];
       end
       if (sel_block_frames) begin
         block_frames <= frames_clamped;
@@ -305,6 +308,7 @@ module hn_regs (
     end
     if (sel_ctrl) begin
       read_value[0] = adapt_en;
+      read_value[1] = swap_hold;
     end
     if (sel_block_frames) begin
       read_value[6:0] = block_frames;
diff --git a/rtl/hn_swap.sv b/rtl/hn_swap.sv
index 6fa9875..9f265e7 100644
--- a/rtl/hn_swap.sv
+++ b/rtl/hn_swap.sv
@@ -1,7 +1,7 @@
 // Swap engine. A decision marks a subband in a 64-bit mask, and the marked row is taken
 // from the coefficient write-back into a two-row buffer when a slot is free. Rows leave on
 // the coefficient port in the order taken, one tap a beat, and none starts while a block's
-// last frame passes. A cancel clears the mark and drops a buffered row that has not started.
+// last frame passes or while the register file's swap hold is set. A cancel clears the mark and drops a buffered row that has not started.
 module hn_swap (
   input  logic                          clk,
   input  logic                          rst_n,
@@ -19,6 +19,7 @@ module hn_swap (
   input  logic [5:0]                    dec_sub,
   input  logic                          dec_mark,
   input  logic                          dec_cancel,
+  input  logic                          swap_hold,
 
   // Coefficient write-back
   input  logic                          wb_valid,
@@ -64,14 +65,14 @@ module hn_swap (
   assign mark_in = dec_valid && dec_mark && !dec_cancel;
   assign cancel_in = dec_valid && dec_cancel;
 
-  // Hold over a block's last frame
+  // Hold over a block's last frame, or by the register file
   logic last_frame_start;
   logic last_frame_end;
   logic hold_now;
 
   assign last_frame_start = evt_valid && evt_last && (evt_sub == 6'd0);
   assign last_frame_end = evt_valid && evt_block_end;
-  assign hold_now = (hold && locked) || last_frame_start;
+  assign hold_now = (hold && locked) || last_frame_start || swap_hold;
 
   // Capture from the write-back
   // Room is judged on the buffer as it stands at the start of the cycle, so that
