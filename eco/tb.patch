# ----------------------------------------------------------------------
# tb.patch : ECO 1, compressed block count judged in every reply
# ----------------------------------------------------------------------

diff -ruN a/tb/qzpe_tb.sv b/tb/qzpe_tb.sv
--- a/tb/qzpe_tb.sv
+++ b/tb/qzpe_tb.sv
@@ -4,6 +4,11 @@
 
 `timescale 1ns/1ps
 
+// The build of a patched copy points this at the copy's own cases.
+`ifndef QZPE_CASES
+`define QZPE_CASES "tests/cases"
+`endif
+
 module qzpe_tb;
 
   // ======================================================================
@@ -529,6 +534,8 @@
   int unsigned  monitor_epoch;
   int unsigned  out_next;
   logic         output_held;
+  int unsigned  encode_replies;
+  int unsigned  encode_blocks;
   longint       out_time  [0:OUT_MAX-1];
   int unsigned  out_reads [0:OUT_MAX-1];
 
@@ -560,6 +567,23 @@
       for (int i = 0; i < 16; i++)
         if (expected[128+i] && actual[8*i +: 8] !== expected[8*i +: 8])
           same = 1'b0;
+
+      // compressed block count of each reply, judged first so that a miss is named
+      if (expected[145] && actual[145] && actual[15:0] === expected[15:0]) begin
+        if (actual[127:112] !== expected[127:112]) begin
+          $write("BENCH FAIL segment %0d output beat %0d: reply %h tag %h ", segment_index, out_next, expected[7:0],
+                 expected[15:8]);
+          $display("compressed block count %0d in bits [127:112], expected %0d", actual[127:112], expected[127:112]);
+          $finish;
+        end
+        if (expected[7:0] == REPLY_ENCODE) begin
+          $display("segment %0d ENCODE reply %h: compressed block count %0d", segment_index, expected[15:8],
+                   expected[127:112]);
+          encode_replies <= encode_replies + 1;
+          encode_blocks  <= encode_blocks + 32'(expected[127:112]);
+        end
+      end
+
       if (!same) begin
         $display("BENCH FAIL segment %0d output beat %0d differs", segment_index, out_next);
         $display("  expected %s", beat_text(expected));
@@ -574,6 +598,16 @@
     m_axis_tready <= !output_held && (!stall || 32'(random_output[2:0]) >= output_gaps);
   end
 
+  // A run without an ENCODE reply would leave the count unchecked.
+  task automatic report_replies();
+    if (encode_replies == 0) begin
+      $display("BENCH FAIL no ENCODE reply had its compressed block count compared");
+      stop_run();
+    end
+    $display("compressed block count compared in %0d ENCODE replies, %0d blocks in all", encode_replies,
+             encode_blocks);
+  endtask
+
   // ======================================================================
   // Watchdog
   // ======================================================================
@@ -1365,7 +1399,7 @@
       end
     endcase
     void'($value$plusargs("case=%s", case_name));
-    case_dir = {"tests/cases/", case_name};
+    case_dir = {`QZPE_CASES, "/", case_name};
     $display("test %s on case %s, seed %0d, stall %0d, clk_core %0d ps, clk_fab phase %0d ps", test_name,
              case_name, seed, stall, 2 * half_core_ps, fab_phase_ps);
   endtask
@@ -1602,7 +1636,7 @@
   // Every block of the closing encodes is written raw, because either no
   // reference is loaded or no probe finds an entry, so the whole frame
   // follows from the specification's frame format. The window covers the
-  // loaded reference and the file.
+  // loaded reference and the file, and the reply counts no compressed block.
   task automatic add_raw_encode(input logic [7:0] tag, input logic [7:0] file [$],
                                 input int unsigned reference_length);
     logic [7:0]   frame [$];
@@ -1802,6 +1836,8 @@
     encodes_accepted  = 0;
     replies_seen      = 0;
     load_replies      = 0;
+    encode_replies    = 0;
+    encode_blocks     = 0;
     idle_cycles       = 0;
     cycle_limit       = 100000;
     reset_count       = 0;
@@ -1891,6 +1927,7 @@
       load_closing();
       finish_segment();
     end
+    report_replies();
     $display("BENCH PASS");
     $finish;
   end
