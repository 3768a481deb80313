// Record locator

module lane_locator #(
  parameter int RECORD_STARTS_PER_WORD = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         advance,

  // Segment start from the previous stage
  input  logic         load,
  input  logic         load_keep,
  input  logic         load_clear,
  input  logic [7:0]   load_conn,
  input  logic [31:0]  load_word_seq,
  input  logic [31:0]  load_next_start,
  input  logic         load_length_pending,
  input  logic         load_capture_active,
  input  logic [6:0]   load_capture_start,
  input  logic [31:0]  load_capture_length,
  input  logic [5:0]   load_capture_target,
  input  logic [55:0]  load_tail,
  input  logic [175:0] load_saved,

  // Slot in L5
  input  logic         slot_valid,
  input  logic [1:0]   slot_kind,
  input  logic         slot_sop,
  input  logic         slot_eop,
  input  logic         slot_parsed,
  input  logic         slot_length_fault,
  input  logic [7:0]   slot_conn,
  input  logic         slot_tag,
  input  logic [1:0]   slot_protocol,
  input  logic [1:0]   slot_options,
  input  logic [5:0]   slot_bytes,
  input  logic [255:0] slot_data,
  input  logic [55:0]  window_tail,
  input  logic [17:0]  short_record,
  input  logic [6:0]   follow_record,

  // Owner of the running state
  output logic         segment_valid,
  output logic [7:0]   segment_conn,
  output logic [55:0]  tail,

  // Control
  output logic         hold,
  output logic [1:0]   descriptor_bound,
  output logic         fault_now,
  output logic [7:0]   fault_conn,
  output logic         fault_tag,

  // Results for L6
  output logic [31:0]  mark,
  output logic         event0_valid,
  output logic [6:0]   event0_start,
  output logic [5:0]   event0_count,
  output logic [31:0]  event0_length,
  output logic         event1_valid,
  output logic [6:0]   event1_start,
  output logic [5:0]   event1_count,
  output logic [31:0]  event1_length,
  output logic         capture_continues,
  output logic [6:0]   capture_position,
  output logic [31:0]  word_seq_out,
  output logic         saved_load,
  output logic [175:0] saved,
  output logic [31:0]  snapshot_bytes_left,
  output logic [5:0]   snapshot_header_seen,
  output logic         segment_fault
);

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] PROTOCOL_TLS = 2'd3;

  // Running state
  logic [31:0] next_start;
  logic        length_pending;
  logic        capture_active;
  logic [6:0]  capture_start;
  logic [31:0] capture_length;
  logic [5:0]  capture_target;
  logic [31:0] word_seq;
  logic        fault;
  logic        saved_pending;
  logic        second_step;

  logic        active;
  logic        word_slot;
  logic        commit;
  logic        store;

  // Window of the 7 bytes before the word, the word and padding
  logic [367:0] window;
  assign window = {56'd0, slot_data, window_tail};

  assign word_slot = slot_valid && slot_kind == KIND_WORD;
  assign active = word_slot && slot_parsed && !slot_length_fault && !fault;

  // Resolve the first record
  logic        first_resolving;
  logic [6:0]  first_position;
  logic [7:0]  first_offset;
  logic [31:0] first_record_length;
  logic [32:0] first_record_end;
  logic        first_framing;
  logic [5:0]  first_target;
  logic [32:0] first_end_offset;
  logic [4:0]  first_next_position;
  logic        first_length_pending;
  logic        first_capture_active;
  logic [6:0]  first_capture_start;
  logic [31:0] first_capture_length;
  logic [5:0]  first_capture_target;
  logic        first_more;
  logic        first_fault;
  logic [31:0] first_mark;
  logic        pre_valid;
  logic [6:0]  pre_start;
  logic [5:0]  pre_count;
  logic [31:0] pre_length;
  logic        first_post_valid;
  logic [6:0]  first_post_start;
  logic [5:0]  first_post_count;
  logic [31:0] first_post_length;

  lane_locator_step u_first (
    .active             (active),
    .allow_pre          (!second_step),
    .protocol           (slot_protocol),
    .word_bytes         (slot_bytes),
    .next_start         (next_start),
    .length_pending     (length_pending),
    .capture_active     (capture_active),
    .capture_start      (capture_start),
    .capture_length     (capture_length),
    .capture_target     (capture_target),
    .resolving          (first_resolving),
    .position           (first_position),
    .offset             (first_offset),
    .record_length      (first_record_length),
    .record_end         (first_record_end),
    .framing_error      (first_framing),
    .header_target      (first_target),
    .end_offset         (first_end_offset),
    .next_position      (first_next_position),
    .length_pending_out (first_length_pending),
    .capture_active_out (first_capture_active),
    .capture_start_out  (first_capture_start),
    .capture_length_out (first_capture_length),
    .capture_target_out (first_capture_target),
    .more_starts        (first_more),
    .fault_now          (first_fault),
    .mark               (first_mark),
    .pre_valid          (pre_valid),
    .pre_start          (pre_start),
    .pre_count          (pre_count),
    .pre_length         (pre_length),
    .post_valid         (first_post_valid),
    .post_start         (first_post_start),
    .post_count         (first_post_count),
    .post_length        (first_post_length)
  );

  // Final state of the word
  logic [32:0] final_end_offset;
  logic        final_length_pending;
  logic        final_capture_active;
  logic [6:0]  final_capture_start;
  logic [6:0]  final_capture_shifted;
  logic        cut_capture_active;
  logic [6:0]  cut_capture_start;
  logic [31:0] cut_capture_length;
  logic        follow_valid;
  logic [6:0]  follow_start;
  logic [5:0]  follow_count;
  logic [31:0] follow_length;
  logic [31:0] final_capture_length;
  logic [5:0]  final_capture_target;
  logic        final_fault;
  logic [31:0] step_mark;
  logic        candidate0_valid;
  logic [6:0]  candidate0_start;
  logic [5:0]  candidate0_count;
  logic [31:0] candidate0_length;
  logic        candidate1_valid;
  logic [6:0]  candidate1_start;
  logic [5:0]  candidate1_count;
  logic [31:0] candidate1_length;
  logic        candidate2_valid;
  logic [6:0]  candidate2_start;
  logic [5:0]  candidate2_count;
  logic [31:0] candidate2_length;

  if (RECORD_STARTS_PER_WORD == 2) begin : g_two_starts

    // Lengths at every position, so that both selects stay short
    logic [31:0] position_length [39];
    logic [32:0] position_end [39];
    logic        position_framing [39];
    logic [5:0]  position_target [39];

    for (genvar p = 0; p < 39; p++) begin : g_position
      lane_record_length u_length (
        .protocol      (slot_protocol),
        .header_digest (slot_options[0]),
        .data_digest   (slot_options[1]),
        .field         (window[8 * (p + 3) +: 40]),
        .offset        (8'(p - 7) - {2'b00, slot_bytes}),
        .record_length (position_length[p]),
        .record_end    (position_end[p]),
        .framing_error (position_framing[p]),
        .header_target (position_target[p])
      );
    end

    logic [5:0] first_index;
    assign first_index = 6'(first_position + 7'd7);
    assign first_record_length = position_length[first_index];
    assign first_record_end = position_end[first_index];
    assign first_framing = position_framing[first_index];
    assign first_target = position_target[first_index];

    // Resolve the second record
    logic        second_resolving;
    logic [6:0]  second_position;
    logic [7:0]  second_offset;
    logic [5:0]  second_index;
    logic        second_length_pending;
    logic        second_capture_active;
    logic [6:0]  second_capture_start;
    logic [31:0] second_capture_length;
    logic [5:0]  second_capture_target;
    logic [32:0] second_end_offset;
    logic [4:0]  second_next_position;
    logic        second_more;
    logic        second_fault;
    logic [31:0] second_mark;
    logic        second_pre_valid;
    logic [6:0]  second_pre_start;
    logic [5:0]  second_pre_count;
    logic [31:0] second_pre_length;
    logic        second_post_valid;
    logic [6:0]  second_post_start;
    logic [5:0]  second_post_count;
    logic [31:0] second_post_length;

    assign second_index = 6'(second_position + 7'd7);

    lane_locator_step u_second (
      .active             (active && first_more),
      .allow_pre          (1'b0),
      .protocol           (slot_protocol),
      .word_bytes         (slot_bytes),
      .next_start         ({27'd0, first_next_position}),
      .length_pending     (first_length_pending),
      .capture_active     (first_capture_active),
      .capture_start      (first_capture_start),
      .capture_length     (first_capture_length),
      .capture_target     (first_capture_target),
      .resolving          (second_resolving),
      .position           (second_position),
      .offset             (second_offset),
      .record_length      (position_length[second_index]),
      .record_end         (position_end[second_index]),
      .framing_error      (position_framing[second_index]),
      .header_target      (position_target[second_index]),
      .end_offset         (second_end_offset),
      .next_position      (second_next_position),
      .length_pending_out (second_length_pending),
      .capture_active_out (second_capture_active),
      .capture_start_out  (second_capture_start),
      .capture_length_out (second_capture_length),
      .capture_target_out (second_capture_target),
      .more_starts        (second_more),
      .fault_now          (second_fault),
      .mark               (second_mark),
      .pre_valid          (second_pre_valid),
      .pre_start          (second_pre_start),
      .pre_count          (second_pre_count),
      .pre_length         (second_pre_length),
      .post_valid         (second_post_valid),
      .post_start         (second_post_start),
      .post_count         (second_post_count),
      .post_length        (second_post_length)
    );

    // A word holds at most two starts
    always_ff @(posedge clk) begin
      if (rst_n && active) begin
        assert (!second_more);
      end
    end

    assign final_end_offset = first_more ? second_end_offset : first_end_offset;
    assign final_length_pending = second_length_pending;
    assign final_capture_active = second_capture_active;
    assign final_capture_start = second_capture_start;
    assign final_capture_shifted = second_capture_start - {1'b0, slot_bytes};
    assign cut_capture_active = second_capture_active;
    assign cut_capture_start = second_capture_start;
    assign cut_capture_length = second_capture_length;
    assign follow_valid = 1'b0;
    assign follow_start = '0;
    assign follow_count = '0;
    assign follow_length = '0;
    assign final_capture_length = second_capture_length;
    assign final_capture_target = second_capture_target;
    assign final_fault = first_fault || second_fault;
    assign step_mark = first_mark | second_mark;
    assign hold = 1'b0;
    assign second_step = 1'b0;

    assign candidate0_valid = pre_valid;
    assign candidate0_start = pre_start;
    assign candidate0_count = pre_count;
    assign candidate0_length = pre_length;
    assign candidate1_valid = first_post_valid;
    assign candidate1_start = first_post_start;
    assign candidate1_count = first_post_count;
    assign candidate1_length = first_post_length;
    assign candidate2_valid = second_post_valid;
    assign candidate2_start = second_post_start;
    assign candidate2_count = second_post_count;
    assign candidate2_length = second_post_length;

  end else begin : g_one_start

    // Length field select, then one length unit
    logic [6:0]  field_index;
    logic [39:0] field;
    assign field_index = first_position + 7'd10;
    assign field = 40'(window >> (8 * field_index));

    lane_record_length u_length (
      .protocol      (slot_protocol),
      .header_digest (slot_options[0]),
      .data_digest   (slot_options[1]),
      .field         (field),
      .offset        (first_offset),
      .record_length (first_record_length),
      .record_end    (first_record_end),
      .framing_error (first_framing),
      .header_target (first_target)
    );

    // Events of the first step of a held word
    logic [31:0] held_mark;
    logic        held0_valid;
    logic [6:0]  held0_start;
    logic [5:0]  held0_count;
    logic [31:0] held0_length;
    logic        held1_valid;
    logic [6:0]  held1_start;
    logic [5:0]  held1_count;
    logic [31:0] held1_length;
    logic        held_clk;

    clock_gate u_gate_held (
      .clk         (clk),
      .enable      (store),
      .test_enable (scan_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_mark <= first_mark;
      held0_valid <= event0_valid;
      held0_start <= event0_start;
      held0_count <= event0_count;
      held0_length <= event0_length;
      held1_valid <= event1_valid;
      held1_start <= event1_start;
      held1_count <= event1_count;
      held1_length <= event1_length;
    end

    // Second step of a held word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_step <= 1'b0;
      end else if (advance) begin
        second_step <= 1'b0;
      end else if (store) begin
        second_step <= 1'b1;
      end
    end

    // Predict a second start with its length field in the word from flags
    // made in L4, since the loop is too deep to drive the stall directly
    logic [6:0] short_index;
    logic       short_in_range;
    assign short_index = first_position + 7'd7;
    assign short_in_range = short_index < 7'd18;
    assign hold = active && !second_step && first_resolving && short_in_range
                  && short_record[short_index[4:0]];

    // Resolve the start behind a pending length in the same step. Its
    // position and flag come from L4 by the pending start's byte, and its
    // own record always ends in a later word, so the word holds one start.
    logic        follow_range;
    logic [2:0]  follow_index;
    logic        follow_found;
    logic [4:0]  follow_next;
    logic [3:0]  follow_shift;
    logic [39:0] follow_field;
    logic        follow_tls;
    logic [15:0] follow_tls_field;
    logic [31:0] follow_plen;
    logic [31:0] follow_base;
    logic [7:0]  follow_offset;
    logic [31:0] follow_record_length;
    logic [32:0] follow_record_end;
    logic        follow_framing;
    logic [5:0]  follow_target;
    logic        follow_take;
    assign follow_range = capture_start[6:3] == 4'hf && capture_start[2:0] != 3'd0;
    assign follow_index = 3'(capture_start + 7'd7);
    assign follow_found = active && !second_step && length_pending && follow_range && follow_record[follow_index];

    // Find the next start from the low byte of each pending start's length
    // field, TLS at bytes 3 and 4 and NVMe-TCP at bytes 4 to 7
    logic [4:0] follow_candidates [7];
    for (genvar i = 0; i < 7; i++) begin : g_follow
      assign follow_candidates[i] = window[8 * (i + 4) +: 5] + ((slot_protocol == PROTOCOL_TLS) ? 5'(i - 2) : 5'(i - 7));
    end
    assign follow_next = follow_candidates[follow_index];

    // Read its field from bytes 20 to 31, since it starts at bytes 17 to 27
    assign follow_shift = 4'(follow_next - 5'd17);
    assign follow_field = 40'(slot_data[255:160] >> (8 * follow_shift));

    // Size it as TLS or NVMe-TCP, because an iSCSI record is never short
    // enough to leave another start behind it in the word. Fold the TLS
    // header into the offset, so that one sum gives the end.
    assign follow_tls = slot_protocol[0];
    assign follow_tls_field = {follow_field[7:0], follow_field[15:8]};
    assign follow_plen = follow_field[39:8];
    assign follow_base = follow_tls ? 32'(follow_tls_field) : follow_plen;
    assign follow_offset = {3'b000, follow_next} - {2'b00, slot_bytes} + (follow_tls ? 8'd5 : 8'd0);
    assign follow_record_end = 33'(follow_base) + {{25{follow_offset[7]}}, follow_offset};
    assign follow_record_length = follow_tls ? 32'(follow_tls_field) + 32'd5 : follow_plen;
    assign follow_framing = follow_tls ? follow_tls_field < 16'd16 : follow_plen < 32'd24;
    assign follow_target = follow_tls ? 6'd5 : (follow_plen < 32'd48) ? follow_plen[5:0] : 6'd48;

    assign follow_take = follow_found && !follow_framing;
    // Send its descriptor for TLS only, because a TLS header always ends
    // in the word and an NVMe-TCP header of 24 bytes or more never does
    assign follow_valid = follow_take && follow_tls;
    assign follow_start = {2'b00, follow_next};
    assign follow_count = follow_target;
    assign follow_length = follow_record_length;

    // Leave a second start pending when its length field reaches the next
    // word, as a first step would, instead of holding for it
    logic        next_pending;
    logic [31:0] next_mark;
    assign next_pending = first_more && !hold && !follow_found;

    always_comb begin
      next_mark = '0;
      next_mark[first_next_position] = next_pending || follow_take;
    end

    // The prediction must match the step itself
    logic next_field_in_word;
    assign next_field_in_word = 7'(first_next_position) + ((slot_protocol == PROTOCOL_TLS) ? 7'd5 : 7'd8)
                                <= {1'b0, slot_bytes};

    always_ff @(posedge clk) begin
      if (rst_n && active && !second_step) begin
        assert (hold == (first_more && next_field_in_word && !(length_pending && follow_range)));
        assert (follow_found == (first_more && next_field_in_word && length_pending && follow_range));
        assert (!follow_found || follow_next == first_next_position);
        assert (!follow_take || !follow_record_end[32]);
        assert (!follow_found || (follow_next >= 5'd17 && follow_next <= 5'd27));
        assert (!follow_take || follow_valid == ({2'b00, follow_next} + {1'b0, follow_target} <= {1'b0, slot_bytes}));
      end
    end

    assign final_end_offset = follow_take ? follow_record_end : first_end_offset;
    assign final_length_pending = first_length_pending || next_pending;
    assign final_capture_active = first_capture_active || next_pending || (follow_take && !follow_valid);
    assign final_capture_start = (next_pending || follow_take) ? {2'b00, first_next_position} : first_capture_start;

    // Take the next start's place in the next word from the record end,
    // and the cut from the first step alone, to keep both off the late
    // select. Such a start is never cut, and the record before it ends in
    // the word with its header.
    assign final_capture_shifted = (next_pending || follow_take) ? first_record_end[6:0]
                                                                 : first_capture_start - {1'b0, slot_bytes};
    assign cut_capture_active = first_capture_active;
    assign cut_capture_start = first_capture_start;
    assign cut_capture_length = first_capture_length;

    assign final_capture_length = follow_take ? follow_record_length : first_capture_length;
    assign final_capture_target = follow_take ? follow_target : first_capture_target;
    assign final_fault = first_fault || (follow_found && follow_framing);
    assign step_mark = second_step ? (first_mark | held_mark) : (first_mark | next_mark);

    assign candidate0_valid = second_step ? held0_valid : pre_valid;
    assign candidate0_start = second_step ? held0_start : pre_start;
    assign candidate0_count = second_step ? held0_count : pre_count;
    assign candidate0_length = second_step ? held0_length : pre_length;
    assign candidate1_valid = second_step && held1_valid;
    assign candidate1_start = held1_start;
    assign candidate1_count = held1_count;
    assign candidate1_length = held1_length;
    assign candidate2_valid = first_post_valid;
    assign candidate2_start = first_post_start;
    assign candidate2_count = first_post_count;
    assign candidate2_length = first_post_length;

  end

  // Cut a long header at the segment end
  logic [6:0] header_after;
  logic       cut_valid;
  assign header_after = {1'b0, slot_bytes} - cut_capture_start;
  assign cut_valid = active && !hold && slot_eop && !final_fault && cut_capture_active && header_after > 7'd22;

  // Put the start behind a pending length in the cut's place, which it
  // never shares with a cut
  logic        last_valid;
  logic [6:0]  last_start;
  logic [5:0]  last_count;
  logic [31:0] last_length;
  assign last_valid = cut_valid || follow_valid;
  assign last_start = follow_valid ? follow_start : cut_capture_start;
  assign last_count = follow_valid ? follow_count : header_after[5:0];
  assign last_length = follow_valid ? follow_length : cut_capture_length;

  // Order the events into two ports
  always_comb begin
    event0_valid = 1'b1;
    event0_start = candidate0_start;
    event0_count = candidate0_count;
    event0_length = candidate0_length;
    event1_valid = 1'b1;
    event1_start = candidate1_start;
    event1_count = candidate1_count;
    event1_length = candidate1_length;
    if (!candidate0_valid) begin
      event0_start = candidate1_start;
      event0_count = candidate1_count;
      event0_length = candidate1_length;
      event1_start = candidate2_start;
      event1_count = candidate2_count;
      event1_length = candidate2_length;
      if (!candidate1_valid) begin
        event0_start = candidate2_start;
        event0_count = candidate2_count;
        event0_length = candidate2_length;
        event1_valid = last_valid;
        event1_start = last_start;
        event1_count = last_count;
        event1_length = last_length;
        if (!candidate2_valid) begin
          event0_valid = last_valid;
          event0_start = last_start;
          event0_count = last_count;
          event0_length = last_length;
          event1_valid = 1'b0;
        end
      end else if (!candidate2_valid) begin
        event1_valid = last_valid;
        event1_start = last_start;
        event1_count = last_count;
        event1_length = last_length;
      end
    end else if (!candidate1_valid) begin
      event1_start = candidate2_start;
      event1_count = candidate2_count;
      event1_length = candidate2_length;
      if (!candidate2_valid) begin
        event1_valid = last_valid;
        event1_start = last_start;
        event1_count = last_count;
        event1_length = last_length;
      end
    end
  end

  assign mark = step_mark;
  assign capture_continues = active && final_capture_active && !final_fault && !cut_valid;
  assign capture_position = final_capture_start;
  assign word_seq_out = word_seq;

  // Faults reported to L3 and L4
  logic length_fault_now;
  assign length_fault_now = slot_valid && slot_parsed && slot_length_fault && !fault
                            && (slot_kind == KIND_WORD || slot_kind == KIND_END);
  assign fault_now = final_fault || length_fault_now;
  assign fault_conn = slot_conn;
  assign fault_tag = slot_tag;
  assign segment_fault = fault || fault_now;

  // Entry fields for the write-back of an end slot
  assign snapshot_bytes_left = length_pending ? 32'd0 : next_start;
  assign snapshot_header_seen = capture_active ? 6'(-capture_start) : 6'd0;
  assign saved_load = saved_pending;

  // Bound on descriptors from this word, from registers only
  logic may_start;
  logic may_complete;
  logic [7:0] bound_capture_end;
  assign may_start = length_pending || (next_start[31:6] == 26'd0 && next_start[5:0] < slot_bytes);
  assign bound_capture_end = $signed({capture_start[6], capture_start}) + $signed({2'b00, capture_target});
  assign may_complete = capture_active && (slot_eop || $signed(bound_capture_end) <= $signed({2'b00, slot_bytes}));
  assign descriptor_bound = !active ? 2'd0 : (second_step || may_start) ? 2'd2 : may_complete ? 2'd1 : 2'd0;

  // Commit the word, or store the first step of a held word
  assign commit = advance && active;
  assign store = hold;

  // Shift the state past the word
  logic [55:0] word_tail;
  assign word_tail = 56'({slot_data, window_tail} >> (8 * slot_bytes));

  logic state_clk;
  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (load || commit || store),
    .test_enable (scan_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      word_seq <= load_word_seq;
      if (load_clear) begin
        next_start <= '0;
        length_pending <= 1'b0;
        capture_active <= 1'b0;
        capture_start <= '0;
        capture_length <= '0;
        capture_target <= '0;
        tail <= '0;
      end else if (!load_keep) begin
        next_start <= load_next_start;
        length_pending <= load_length_pending;
        capture_active <= load_capture_active;
        capture_start <= load_capture_start;
        capture_length <= load_capture_length;
        capture_target <= load_capture_target;
        tail <= load_tail;
      end
    end else if (store) begin
      next_start <= {27'd0, first_next_position};
      length_pending <= final_length_pending;
      capture_active <= final_capture_active;
      capture_start <= final_capture_start;
      capture_length <= final_capture_length;
      capture_target <= first_capture_target;
    end else begin
      next_start <= final_end_offset[31:0];
      length_pending <= final_length_pending;
      capture_active <= final_capture_active && !cut_valid;
      capture_start <= final_capture_shifted;
      capture_length <= final_capture_length;
      capture_target <= final_capture_target;
      word_seq <= word_seq + 32'd32;
      tail <= word_tail;
    end
  end

  // Saved header bytes, kept until the first word reaches L6
  logic saved_clk;
  clock_gate u_gate_saved (
    .clk         (clk),
    .enable      (load && !load_keep),
    .test_enable (scan_enable),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved <= load_clear ? '0 : load_saved;
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_conn <= '0;
      fault <= 1'b0;
      saved_pending <= 1'b0;
    end else begin
      if (load) begin
        segment_valid <= 1'b1;
        segment_conn <= load_conn;
        fault <= 1'b0;
        saved_pending <= !load_keep;
      end else begin
        if (advance && slot_valid) begin
          fault <= fault || fault_now;
        end
        if (advance && slot_valid && slot_sop) begin
          saved_pending <= 1'b0;
        end
      end
    end
  end

endmodule
