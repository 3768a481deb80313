--- a/rtl/lane/lane_seq_check.sv
+++ b/rtl/lane/lane_seq_check.sv
@@ -35,7 +35,15 @@
   input  logic [31:0] tag_seq1,
 
   output logic        parsed,
-  output logic [37:0] fields_out
+  output logic [37:0] fields_out,
+
+  // Taps for the revision B splice
+  output logic [31:0] tap_expected,
+  output logic [1:0]  tap_sync,
+  output logic        tap_d0,
+  output logic        tap_ahead31,
+  output logic        tap_covered,
+  output logic [15:0] tap_behind
 );
 
   localparam logic [1:0] KIND_WORD = 2'd0;
@@ -166,4 +174,11 @@
     end
   end
 
+  assign tap_expected = expected;
+  assign tap_sync = sync;
+  assign tap_d0 = ahead == 32'd0;
+  assign tap_ahead31 = ahead[31];
+  assign tap_covered = behind >= 32'(segment_length);
+  assign tap_behind = behind[15:0];
+
 endmodule
--- a/rtl/lane/parser_lane.sv
+++ b/rtl/lane/parser_lane.sv
@@ -45,7 +45,26 @@
   input  logic         scan_enable,
   input  logic         test_mode,
   input  logic [22:0]  scan_in,
-  output logic [22:0]  scan_out
+  output logic [22:0]  scan_out,
+
+  // Taps for the revision B splice
+  output logic         tap_advance,
+  output logic         tap_hold,
+  output logic         tap_fault_now,
+  output logic         tap_load,
+  output logic         tap_l4_clear,
+  output logic [31:0]  tap_expected,
+  output logic [1:0]   tap_sync,
+  output logic         tap_d0,
+  output logic         tap_ahead31,
+  output logic         tap_covered,
+  output logic [15:0]  tap_behind,
+  output logic [31:0]  tap_segment_seq,
+  output logic [15:0]  tap_segment_length,
+  output logic         tap_push0,
+  output logic         tap_push1,
+  output logic [2:0]   tap_descriptor_count,
+  output logic         tap_pay_valid
 );
 
   localparam logic [1:0] KIND_WORD = 2'd0;
@@ -304,7 +323,13 @@
     .tag_seq0         (tag_seq[0]),
     .tag_seq1         (tag_seq[1]),
     .parsed           (check_parsed),
-    .fields_out       (check_fields)
+    .fields_out       (check_fields),
+    .tap_expected     (tap_expected),
+    .tap_sync         (tap_sync),
+    .tap_d0           (tap_d0),
+    .tap_ahead31      (tap_ahead31),
+    .tap_covered      (tap_covered),
+    .tap_behind       (tap_behind)
   );
 
   // End and command slots carry the sequence fields in place of data
@@ -658,4 +683,16 @@
   assign descriptor_stop = 4'(descriptor_count) + 4'(push0) + 4'(push1) + 4'(descriptor_bound) > 4'd4;
   assign advance = (!pay_valid || pay_ready) && !descriptor_stop && !hold;
 
+  assign tap_advance = advance;
+  assign tap_hold = hold;
+  assign tap_fault_now = fault_now;
+  assign tap_load = load;
+  assign tap_l4_clear = l4_clear;
+  assign tap_segment_seq = tag_seq[l3_tag];
+  assign tap_segment_length = tag_length[l3_tag];
+  assign tap_push0 = push0;
+  assign tap_push1 = push1;
+  assign tap_descriptor_count = descriptor_count;
+  assign tap_pay_valid = pay_valid;
+
 endmodule
