--- a/rtl/lane/lane_locator.sv
+++ b/rtl/lane/lane_locator.sv
@@ -22,6 +22,7 @@ module lane_locator #(
   input  logic [5:0]   load_capture_target,
   input  logic [55:0]  load_tail,
   input  logic [175:0] load_saved,
+  input  logic [4:0]   load_offset,
 
   // Slot in L5
   input  logic         slot_valid,
@@ -30,6 +31,7 @@ module lane_locator #(
   input  logic         slot_eop,
   input  logic         slot_parsed,
   input  logic         slot_length_fault,
+  input  logic         slot_skip,
   input  logic [7:0]   slot_conn,
   input  logic         slot_tag,
   input  logic [1:0]   slot_protocol,
@@ -525,7 +527,7 @@ module lane_locator #(
   assign may_start = length_pending || (next_start[31:6] == 26'd0 && next_start[5:0] < slot_bytes);
   assign bound_capture_end = $signed({capture_start[6], capture_start}) + $signed({2'b00, capture_target});
   assign may_complete = capture_active && (slot_eop || $signed(bound_capture_end) <= $signed({2'b00, slot_bytes}));
-  assign descriptor_bound = !active ? 2'd0 : (second_step || may_start) ? 2'd2 : may_complete ? 2'd1 : 2'd0;
+  assign descriptor_bound = (!active || slot_skip) ? 2'd0 : (second_step || may_start) ? 2'd2 : may_complete ? 2'd1 : 2'd0;
 
   // Commit the word, or store the first step of a held word
   assign commit = advance && active;
@@ -554,14 +556,16 @@ module lane_locator #(
         capture_length <= '0;
         capture_target <= '0;
         tail <= '0;
-      end else if (!load_keep) begin
-        next_start <= load_next_start;
-        length_pending <= load_length_pending;
-        capture_active <= load_capture_active;
-        capture_start <= load_capture_start;
-        capture_length <= load_capture_length;
-        capture_target <= load_capture_target;
-        tail <= load_tail;
+      end else begin
+        next_start <= (load_keep ? next_start : load_next_start) + 32'(load_offset);
+        capture_start <= (load_keep ? capture_start : load_capture_start) + 7'(load_offset);
+        if (!load_keep) begin
+          length_pending <= load_length_pending;
+          capture_active <= load_capture_active;
+          capture_length <= load_capture_length;
+          capture_target <= load_capture_target;
+          tail <= load_tail;
+        end
       end
     end else if (store) begin
       next_start <= {27'd0, first_next_position};
--- a/rtl/lane/lane_locator_prep.sv
+++ b/rtl/lane/lane_locator_prep.sv
@@ -16,11 +16,13 @@ module lane_locator_prep #(
   input  logic [5:0]   slot_bytes,
   input  logic [255:0] slot_data,
   input  logic         slot_clear,
+  input  logic         slot_skip,
 
   // Entry and sideband of the segment
   input  logic [31:0]  entry_bytes_left,
   input  logic [5:0]   entry_header_seen,
   input  logic [55:0]  entry_saved_head,
+  input  logic [4:0]   load_offset,
 
   // Running state of the locator
   input  logic         segment_valid,
@@ -51,6 +53,8 @@ module lane_locator_prep #(
   logic        word_slot;
   logic [55:0] previous_tail;
   logic [55:0] saved_tail;
+  logic [55:0] start_tail;
+  logic [15:0] overlap_tail;
   logic [55:0] tail_now;
   logic [5:0]  length_point;
   logic [31:0] entry_length;
@@ -83,8 +87,18 @@ module lane_locator_prep #(
   assign saved_tail = 56'({entry_saved_head, 56'd0} >> (8 * entry_header_seen));
   assign load_tail = saved_tail;
 
+  // An overlap of one or two bytes leaves header bytes 4 and 5 of a cut
+  // NVMe-TCP or iSCSI header before the segment, so move the last two bytes
+  // before the first word back by the overlap. Longer overlaps leave no
+  // length byte there. The locator's own copy is left as saved, because the
+  // first word of a parsed segment replaces it, or its fault takes the
+  // connection out of sync.
+  assign start_tail = load_keep ? running_tail : saved_tail;
+  assign overlap_tail[15:8] = load_offset[1] ? start_tail[39:32] : load_offset[0] ? start_tail[47:40] : start_tail[55:48];
+  assign overlap_tail[7:0] = load_offset[0] ? start_tail[39:32] : start_tail[47:40];
+
   // Pick the bytes before the word
-  assign tail_now = !slot_sop ? previous_tail : load_keep ? running_tail : saved_tail;
+  assign tail_now = !slot_sop ? previous_tail : {overlap_tail, start_tail[39:0]};
 
   logic tail_clk;
   clock_gate u_gate_tail (
@@ -153,8 +167,11 @@ module lane_locator_prep #(
       end
     end
 
+    // A word below the expected sequence has no valid bytes, which clears
+    // the flags of starts up to byte 0 by themselves. Clear the later ones,
+    // whose room wraps, so that the locator never holds such a word.
     always_ff @(posedge window_clk) begin
-      short_record <= short_now;
+      short_record <= {short_now[17:8] & {10{!slot_skip}}, short_now[7:0]};
     end
 
   end else begin : g_no_short
--- a/rtl/lane/lane_seq_check.sv
+++ b/rtl/lane/lane_seq_check.sv
@@ -27,15 +27,19 @@ module lane_seq_check (
   input  logic [7:0]  forward_conn,
   input  logic [37:0] forward_fields,
 
-  // Framing or length fault found in L5
+  // Framing or length fault found in L5, and the sequence fields of L5
   input  logic        fault_now,
   input  logic [7:0]  fault_conn,
   input  logic        fault_tag,
-  input  logic [31:0] tag_seq0,
-  input  logic [31:0] tag_seq1,
+  input  logic [31:0] fault_end_seq,
+
+  // First parsed word of a segment leaving L5
+  input  logic        first_parsed_out,
 
   output logic        parsed,
-  output logic [37:0] fields_out
+  output logic [37:0] fields_out,
+  output logic        skip_word,
+  output logic [4:0]  skip_offset
 );
 
   localparam logic [1:0] KIND_WORD = 2'd0;
@@ -100,6 +104,9 @@ module lane_seq_check (
       check_fields[31:0] = expected + 32'(segment_length);
     end else if (ahead[31] && behind >= 32'(segment_length)) begin
       check_parsed = 1'b0;
+    end else if (ahead[31] && slot_kind == KIND_WORD) begin
+      check_parsed = 1'b1;
+      check_fields[31:0] = segment_seq + 32'(segment_length);
     end else begin
       check_fields[33:32] = SYNC_OUT;
     end
@@ -116,9 +123,14 @@ module lane_seq_check (
   // Force out of sync behind a fault of the same connection, and cancel the
   // parse of a later segment that was checked before the fault was known.
   // A setup or resync is left alone, because it replaces the fields that
-  // the fault would patch. An entry read is patched like a segment.
+  // the fault would patch. An entry read is patched like a segment. The
+  // cancelled segment keeps the expected sequence that the faulty one
+  // left: the expected sequence of its own check at a word, and otherwise
+  // the faulty segment's end slot, which stands in L5 whenever an end slot
+  // or the last segment is cancelled.
   function automatic logic [38:0] patch(input logic [7:0] conn, input logic tag, input logic parsed_in,
-                                        input logic [37:0] fields, input logic keep);
+                                        input logic [37:0] fields, input logic [31:0] cancel_seq,
+                                        input logic keep);
     logic [38:0] result;
     result = {parsed_in, fields};
     if (fault_now && conn == fault_conn && !keep) begin
@@ -126,19 +138,21 @@ module lane_seq_check (
       if (tag != fault_tag) begin
         result[38] = 1'b0;
         if (parsed_in) begin
-          result[31:0] = tag ? tag_seq1 : tag_seq0;
+          result[31:0] = cancel_seq;
         end
       end
     end
     return result;
   endfunction
 
-  assign {parsed, fields_out} = patch(slot_conn, slot_tag, slot_parsed, slot_fields, slot_replace);
+  assign {parsed, fields_out} = patch(slot_conn, slot_tag, slot_parsed, slot_fields,
+                                      slot_kind == KIND_WORD ? expected : fault_end_seq, slot_replace);
 
   logic        take;
   logic [38:0] last_next;
   assign take = advance && slot_valid && slot_sop && (slot_kind == KIND_WORD || slot_kind == KIND_COMMAND);
-  assign last_next = take ? {parsed, fields_out} : patch(last_conn, last_tag, last_parsed, last_fields, last_replace);
+  assign last_next = take ? {parsed, fields_out} : patch(last_conn, last_tag, last_parsed, last_fields, fault_end_seq,
+                                                        last_replace);
 
   logic last_clk;
   clock_gate u_gate_last (
@@ -166,4 +180,32 @@ module lane_seq_check (
     end
   end
 
+  // Overlap of the last segment taken. The upper bits count down the words
+  // that lie wholly below the expected sequence as they enter L4, and the
+  // lower bits hold the first parsed byte until its word leaves L5. The next
+  // sop is taken no earlier than the advance that moves this segment's last
+  // word out of L5, so one register serves the whole lane.
+  logic [15:0] skip_left;
+  logic        skip_more;
+  logic        word_in;
+  assign skip_more = skip_left[15:6] != 10'd0;
+  assign word_in = advance && slot_valid && slot_kind == KIND_WORD;
+
+  always_ff @(posedge clk) begin
+    if (take) begin
+      skip_left <= behind[15:0];
+    end else begin
+      if (word_in && skip_more) begin
+        skip_left[15:5] <= skip_left[15:5] - 11'd1;
+      end
+      if (first_parsed_out) begin
+        skip_left[4:0] <= 5'd0;
+      end
+    end
+  end
+
+  // Mark the word in L3 for L4
+  assign skip_word = slot_kind == KIND_WORD && (take ? behind[15:5] != 11'd0 : skip_more);
+  assign skip_offset = skip_left[4:0];
+
 endmodule
--- a/rtl/lane/parser_lane.sv
+++ b/rtl/lane/parser_lane.sv
@@ -139,6 +139,14 @@ module parser_lane #(
     .segment_options   (l0_options)
   );
 
+  // A word that lies wholly below the expected sequence enters L4 with no
+  // valid bytes, since a full word is the only one that can lie there. The
+  // bytes of the payload port are restored in L6.
+  logic         l3_skip;
+  logic         l4_skip;
+  logic         l5_skip;
+  logic [4:0]   skip_offset;
+
   // Register the stages
   for (genvar k = 1; k <= 5; k++) begin : g_stage
     if (k > 1) begin : g_link
@@ -149,7 +157,11 @@ module parser_lane #(
       assign next_command[k] = stage_command[k - 1];
       assign next_conn[k] = stage_conn[k - 1];
       assign next_tag[k] = stage_tag[k - 1];
-      assign next_bytes[k] = stage_bytes[k - 1];
+      if (k == 4) begin : g_skip
+        assign next_bytes[k] = {stage_bytes[k - 1][5] && !l3_skip, stage_bytes[k - 1][4:0]};
+      end else begin : g_bytes
+        assign next_bytes[k] = stage_bytes[k - 1];
+      end
       assign next_length_fault[k] = stage_length_fault[k - 1];
       if (k < 4) begin : g_data
         assign next_data[k] = stage_data[k - 1];
@@ -301,10 +313,12 @@ module parser_lane #(
     .fault_now        (fault_now),
     .fault_conn       (fault_conn),
     .fault_tag        (fault_tag),
-    .tag_seq0         (tag_seq[0]),
-    .tag_seq1         (tag_seq[1]),
+    .fault_end_seq    (stage_data[5][31:0]),
+    .first_parsed_out (advance && stage_valid[5] && stage_kind[5] == KIND_WORD && !l5_skip),
     .parsed           (check_parsed),
-    .fields_out       (check_fields)
+    .fields_out       (check_fields),
+    .skip_word        (l3_skip),
+    .skip_offset      (skip_offset)
   );
 
   // End and command slots carry the sequence fields in place of data
@@ -353,6 +367,7 @@ module parser_lane #(
     l4_parsed <= check_parsed;
     l4_protocol <= check_fields[35:34];
     l4_options <= check_fields[37:36];
+    l4_skip <= l3_skip;
   end
 
   // L4 locator preparation
@@ -371,6 +386,11 @@ module parser_lane #(
   logic [7:0]   segment_conn;
   logic [55:0]  running_tail;
 
+  logic [4:0]   load_offset;
+
+  // Start the locator past the overlap of a parsed segment
+  assign load_offset = l4_parsed ? skip_offset : 5'd0;
+
   lane_locator_prep #(
     .RECORD_STARTS_PER_WORD (RECORD_STARTS_PER_WORD)
   ) u_prep (
@@ -385,9 +405,11 @@ module parser_lane #(
     .slot_bytes          (stage_bytes[4]),
     .slot_data           (stage_data[4]),
     .slot_clear          (l4_clear),
+    .slot_skip           (l4_skip),
     .entry_bytes_left    (entry[l4_tag][159:128]),
     .entry_header_seen   (entry[l4_tag][165:160]),
     .entry_saved_head    (entry[l4_tag][95:40]),
+    .load_offset         (load_offset),
     .segment_valid       (segment_valid),
     .segment_conn        (segment_conn),
     .running_tail        (running_tail),
@@ -416,6 +438,7 @@ module parser_lane #(
     l5_parsed <= l4_patched_parsed;
     l5_protocol <= l4_protocol;
     l5_options <= l4_options;
+    l5_skip <= l4_skip;
   end
 
   // L5 record locator
@@ -458,12 +481,14 @@ module parser_lane #(
     .load_capture_target  (load_capture_target),
     .load_tail            (load_tail),
     .load_saved           ({entry[l4_tag][255:168], entry[l4_tag][127:40]}),
+    .load_offset          (load_offset),
     .slot_valid           (stage_valid[5]),
     .slot_kind            (stage_kind[5]),
     .slot_sop             (stage_sop[5]),
     .slot_eop             (stage_eop[5]),
     .slot_parsed          (l5_parsed),
     .slot_length_fault    (stage_length_fault[5]),
+    .slot_skip            (l5_skip),
     .slot_conn            (stage_conn[5]),
     .slot_tag             (stage_tag[5]),
     .slot_protocol        (l5_protocol),
@@ -547,9 +572,10 @@ module parser_lane #(
     l6_data <= l5_out_data;
     pay_sop <= stage_sop[5];
     pay_eop <= stage_eop[5];
-    pay_bytes <= stage_bytes[5];
+    pay_bytes <= {stage_bytes[5][5] || stage_bytes[5] == 6'd0, stage_bytes[5][4:0]};
     pay_conn <= stage_conn[5];
-    pay_parsed <= l5_parsed;
+    pay_parsed <= l5_parsed && !l5_skip;
+    pay_first_byte <= (l5_parsed && !l5_skip) ? skip_offset : 5'd0;
     pay_mark <= locator_mark;
     l6_protocol <= l5_protocol;
     l6_word_seq <= word_seq;
@@ -581,7 +607,6 @@ module parser_lane #(
 
   assign pay_valid = l6_valid && l6_kind == KIND_WORD;
   assign pay_data = l6_data;
-  assign pay_first_byte = '0;
 
   // L6 header capture and descriptors
   logic         push0;
