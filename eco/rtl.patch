# ----------------------------------------------------------------------
# rtl.patch : ECO 1, compressed block count in the ENCODE reply
# ----------------------------------------------------------------------

diff -ruN a/rtl/qzpe.sv b/rtl/qzpe.sv
--- a/rtl/qzpe.sv
+++ b/rtl/qzpe.sv
@@ -155,6 +155,7 @@
   logic                      frame_done;
   logic [31:0]               frame_bytes;
   logic [31:0]               frame_seqs;
+  logic [15:0]               frame_blocks;
   logic                      reads_idle;
   logic [15:0]               read_errors;
   logic                      stat_valid;
@@ -360,6 +361,7 @@
     .frame_done       (frame_done),
     .frame_bytes      (frame_bytes),
     .frame_seqs       (frame_seqs),
+    .frame_blocks     (frame_blocks),
     .reads_idle       (reads_idle),
     .read_errors      (read_errors),
     .encode_errors    (encode_errors),
@@ -708,6 +710,7 @@
     .frame_done       (frame_done),
     .frame_bytes      (frame_bytes),
     .frame_seqs       (frame_seqs),
+    .frame_blocks     (frame_blocks),
     .blk_valid        (blk_valid),
     .blk_slot         (blk_slot),
     .blk_nseq         (blk_nseq),
diff -ruN a/rtl/qzpe_ctrl.sv b/rtl/qzpe_ctrl.sv
--- a/rtl/qzpe_ctrl.sv
+++ b/rtl/qzpe_ctrl.sv
@@ -35,6 +35,7 @@
   input  logic         frame_done,
   input  logic [31:0]  frame_bytes,
   input  logic [31:0]  frame_seqs,
+  input  logic [15:0]  frame_blocks,
   input  logic         reads_idle,
   input  logic [15:0]  read_errors,
   input  logic [15:0]  encode_errors,
@@ -75,6 +76,7 @@
   logic [31:0] word_first;
   logic [31:0] word_second;
   logic [15:0] word_errors;
+  logic [15:0] word_blocks;
   logic [7:0]  data_result;
   logic [31:0] entries_taken;
   logic [31:0] bytes_taken;
@@ -252,11 +254,13 @@
       word_first  <= '0;
       word_second <= '0;
       word_errors <= '0;
+      word_blocks <= '0;
     end else begin
       if (decide) begin
         word_first  <= '0;
         word_second <= '0;
         word_errors <= '0;
+        word_blocks <= '0;
         if (taken_opcode == OP_LOAD) begin
           code <= load_arg_ok ? CODE_OK : CODE_BAD_ARG;
         end else if (taken_opcode == OP_ENCODE) begin
@@ -285,6 +289,7 @@
         word_first  <= bytes_taken;
         word_second <= seqs_taken;
         word_errors <= encode_errors;
+        word_blocks <= frame_blocks;
       end
     end
   end
@@ -313,7 +318,7 @@
   end
 
   assign stat_data = {
-    16'd0,
+    word_blocks,
     word_errors,
     word_second,
     word_first,
diff -ruN a/rtl/qzpe_frame_writer.sv b/rtl/qzpe_frame_writer.sv
--- a/rtl/qzpe_frame_writer.sv
+++ b/rtl/qzpe_frame_writer.sv
@@ -14,6 +14,7 @@
   output logic         frame_done,
   output logic [31:0]  frame_bytes,
   output logic [31:0]  frame_seqs,
+  output logic [15:0]  frame_blocks,
 
   // block ends from the selector
   input  logic         blk_valid,
@@ -702,6 +703,7 @@
       frame_done      <= 1'b0;
       frame_bytes     <= '0;
       frame_seqs      <= '0;
+      frame_blocks    <= '0;
       stream_end_seen <= 1'b0;
     end else begin
       build_start  <= 1'b0;
@@ -717,9 +719,10 @@
       case (state)
         F_IDLE: begin
           if (cmd_encode_start) begin
-            frame_bytes <= '0;
-            frame_seqs  <= '0;
-            state       <= F_WINDOW;
+            frame_bytes  <= '0;
+            frame_seqs   <= '0;
+            frame_blocks <= '0;
+            state        <= F_WINDOW;
           end
         end
 
@@ -739,8 +742,9 @@
             if (queue_nseq == 9'd0) begin
               state <= F_TOTALS;
             end else begin
-              build_start <= 1'b1;
-              state       <= F_BUILD;
+              frame_blocks <= frame_blocks + 16'd1;
+              build_start  <= 1'b1;
+              state        <= F_BUILD;
             end
           end
         end
