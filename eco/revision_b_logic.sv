// Revision B logic for the routed lane

// Registers come in as their QN nets, so a name ending in _n is the
// register's inverse. Names ending in _d are the nets on the data pins of
// the routed lane, and each output ending in _new replaces one of them or
// takes over the loads of a net of the lane's logic.
module revision_b_logic #(
  // Bits whose cancel of the last segment or of the end slot entering L4
  // has no net or pin of its own in the lane
  parameter logic [31:0] CANCEL_BITS = '0,
  parameter logic [31:0] SLOT_CANCEL_BITS = '0,
  // Terms of the advance in inverse polarity, for a NOR2
  parameter logic        INVERTED_TERMS = 1'b0
) (
  // Nets of the routed lane's logic
  input  logic        advance,
  input  logic        fault_now,
  input  logic        load,
  input  logic        load_clear,
  input  logic        d0,
  input  logic        ahead31,
  input  logic        covered,
  input  logic [1:0]  sync,
  input  logic [31:0] segment_seq,
  input  logic [15:0] segment_length,
  input  logic [15:0] behind,
  input  logic        hold,
  input  logic        stop_term,
  input  logic        ready_term,
  input  logic        pay_valid,
  input  logic        pay_ready,
  input  logic        push0,
  input  logic        push1,
  input  logic [2:0]  descriptor_count,

  // Slot in L3
  input  logic        valid3_n,
  input  logic [1:0]  kind3_n,
  input  logic        sop3_n,
  input  logic        tag3_n,
  input  logic [7:0]  conn3_n,
  input  logic        csum0_n,
  input  logic        csum1_n,

  // Slots in L4 and L5
  input  logic        sop4_n,
  input  logic        l4_parsed_n,
  input  logic        valid5_n,
  input  logic [1:0]  kind5_n,
  input  logic        tag5_n,
  input  logic [7:0]  conn5_n,
  input  logic [5:0]  bytes5_n,
  input  logic [31:0] data5,
  input  logic        l5_parsed_n,

  // Locator state and the entries of L4
  input  logic [30:0] next_start_n,
  input  logic [6:0]  capture_start_n,
  input  logic        segment_valid_n,
  input  logic [7:0]  segment_conn_n,
  input  logic        tag4_n,
  input  logic [7:0]  conn4_n,
  input  logic [30:0] bytes_left0_n,
  input  logic [30:0] bytes_left1_n,
  input  logic [5:0]  header_seen0_n,
  input  logic [5:0]  header_seen1_n,

  // Last segment of the sequence check
  input  logic        last_parsed_n,
  input  logic        last_tag_n,
  input  logic        last_replace_n,
  input  logic [7:0]  last_conn_n,

  // New flops
  input  logic [15:0] skip_left_n,
  input  logic        l4_skip_n,
  input  logic        l5_skip_n,
  input  logic [4:0]  pay_first_byte_n,

  // Data pins of existing registers
  input  logic        l4_parsed_d,
  input  logic        last_parsed_d,
  input  logic [33:0] last_fields_d,
  input  logic [31:0] data4_d,
  input  logic        bytes4_d,
  input  logic        pay_bytes_d,
  input  logic        pay_parsed_d,
  input  logic [31:0] next_start_d,
  input  logic [6:0]  capture_start_d,
  input  logic [23:0] tail_now,
  input  logic [9:0]  short_record_d,

  output logic        l4_parsed_new,
  output logic        last_parsed_new,
  output logic [33:0] last_fields_new,
  output logic [31:0] data4_new,
  output logic        bytes4_new,
  output logic        pay_bytes_new,
  output logic        pay_parsed_new,
  output logic [31:0] next_start_new,
  output logic [6:0]  capture_start_new,
  output logic [15:0] tail_now_new,
  output logic [15:0] skip_left_next,
  output logic        l4_skip_next,
  output logic        l5_skip_next,
  output logic [4:0]  pay_first_byte_next,
  output logic [4:0]  pay_first_byte_port,
  output logic [9:0]  short_record_new,
  output logic        stop_term_new,
  output logic        ready_term_new
);

  logic [15:0] skip_left;
  logic        l4_skip;
  logic        l5_skip;
  assign skip_left = ~skip_left_n;
  assign l4_skip = ~l4_skip_n;
  assign l5_skip = ~l5_skip_n;

  // Stall terms of a skipped word
  revision_b_stall #(
    .INVERTED_TERMS (INVERTED_TERMS)
  ) u_stall (
    .l5_skip          (l5_skip),
    .stop_term        (stop_term),
    .ready_term       (ready_term),
    .pay_valid        (pay_valid),
    .pay_ready        (pay_ready),
    .hold             (hold),
    .push0            (push0),
    .push1            (push1),
    .descriptor_count (descriptor_count),
    .stop_term_new    (stop_term_new),
    .ready_term_new   (ready_term_new)
  );

  // Overlap verdict of the sop in L3
  logic word3;
  logic take;
  logic csum_ok;
  logic overlap;
  logic hit_slot;
  logic cancel_slot;
  logic parsed_now;
  assign word3 = kind3_n == 2'b11;
  assign take = advance && !valid3_n && !sop3_n && kind3_n[1];
  assign csum_ok = tag3_n ? !csum0_n : !csum1_n;
  assign overlap = !sop3_n && word3 && csum_ok && sync == 2'd1 && ahead31 && !covered;
  assign hit_slot = fault_now && conn3_n == conn5_n;
  assign cancel_slot = hit_slot && tag3_n != tag5_n;
  assign parsed_now = overlap && !cancel_slot;

  // Cancel of the last segment, where the lane's own cancel cannot be
  // rewired. A setup or resync and its end slot keep their fields, as the
  // lane's cancel does.
  logic cancel_last;
  assign cancel_last = !take && fault_now && last_conn_n == conn5_n && last_tag_n != tag5_n && !last_parsed_n
                       && last_replace_n;

  // Cancel of an end slot
  logic cancel_later;
  assign cancel_later = !word3 && hit_slot && tag3_n != tag5_n
                        && (sop3_n ? !last_parsed_n && last_replace_n
                                   : kind3_n != 2'b10 && csum_ok && sync == 2'd1 && d0);

  logic [31:0] segment_end;
  revision_b_segment_end u_segment_end (
    .segment_seq    (segment_seq),
    .segment_length (segment_length),
    .segment_end    (segment_end)
  );

  assign l4_parsed_new = l4_parsed_d || parsed_now;
  assign last_parsed_new = last_parsed_d || (take && parsed_now);
  assign last_fields_new[32] = last_fields_d[32] || (take && overlap && !hit_slot);
  assign last_fields_new[33] = last_fields_d[33] && !(take && overlap && !hit_slot);

  // Select the new fields with one complex gate a bit, from one-hot selects.
  // The gates are placed by hand because the mapper takes two cells a bit.
  logic use_end;
  logic use_cancel;
  logic keep_fields;
  logic use_slot_cancel;
  logic keep_slot;
  assign use_end = take && parsed_now;
  assign use_cancel = cancel_last && !use_end;
  assign keep_fields = !use_end && !cancel_last;
  assign use_slot_cancel = cancel_later;
  assign keep_slot = !cancel_later;

  for (genvar i = 0; i < 32; i++) begin : g_fields
    if (CANCEL_BITS[i]) begin : g_cancel
      AO222x2_ASAP7_75t_L u_select (
        .A1 (use_end), .A2 (segment_end[i]),
        .B1 (use_cancel), .B2 (data5[i]),
        .C1 (keep_fields), .C2 (last_fields_d[i]),
        .Y  (last_fields_new[i])
      );
    end else begin : g_plain
      AO22x1_ASAP7_75t_L u_select (
        .A1 (use_end), .A2 (segment_end[i]),
        .B1 (!use_end), .B2 (last_fields_d[i]),
        .Y  (last_fields_new[i])
      );
    end
    if (SLOT_CANCEL_BITS[i]) begin : g_slot
      AO22x1_ASAP7_75t_L u_slot (
        .A1 (use_slot_cancel), .A2 (data5[i]),
        .B1 (keep_slot), .B2 (data4_d[i]),
        .Y  (data4_new[i])
      );
    end else begin : g_slot_plain
      assign data4_new[i] = data4_d[i];
    end
  end

  // Skip register
  logic word_in;
  logic skip_more;
  logic first_out;
  assign word_in = advance && !valid3_n && word3;
  assign skip_more = skip_left[15:6] != 10'd0;
  assign first_out = advance && !valid5_n && kind5_n == 2'b11 && !l5_skip;
  assign skip_left_next[15:5] = take ? behind[15:5] : (word_in && skip_more) ? skip_left[15:5] - 11'd1 : skip_left[15:5];
  assign skip_left_next[4:0] = take ? behind[4:0] : first_out ? 5'd0 : skip_left[4:0];

  // Words wholly below the expected sequence
  logic skip3;
  assign skip3 = word3 && (take ? behind[15:5] != 11'd0 : skip_more);
  assign l4_skip_next = skip3;
  assign l5_skip_next = l4_skip;
  assign bytes4_new = bytes4_d && !skip3;
  assign short_record_new = short_record_d & {10{l4_skip_n}};

  // Output stage
  logic parsed5;
  assign parsed5 = !l5_parsed_n && !l5_skip;
  assign pay_bytes_new = pay_bytes_d || bytes5_n == 6'b111111;
  assign pay_parsed_new = pay_parsed_d && !l5_skip;
  assign pay_first_byte_next = parsed5 ? skip_left[4:0] : 5'd0;

  // Locator start
  logic [4:0] load_offset;
  assign load_offset = l4_parsed_n ? 5'd0 : skip_left[4:0];

  // Keep the running state of the connection, as the prep does. The clear
  // is left out, since a cleared word takes no offset.
  logic keep;
  assign keep = !segment_valid_n && segment_conn_n == conn4_n;

  revision_b_start_offset u_start_offset (
    .load              (load),
    .load_clear        (load_clear),
    .load_offset       (load_offset),
    .keep              (keep),
    .tag4              (!tag4_n),
    .next_start_q      (~next_start_n),
    .capture_start_q   (~capture_start_n),
    .bytes_left0       (~bytes_left0_n),
    .bytes_left1       (~bytes_left1_n),
    .header_seen0      (~header_seen0_n),
    .header_seen1      (~header_seen1_n),
    .next_start_d      (next_start_d),
    .capture_start_d   (capture_start_d),
    .next_start_new    (next_start_new),
    .capture_start_new (capture_start_new)
  );

  // Bytes before the first word
  logic shift1;
  logic shift2;
  logic shift_three;
  logic shift_two;
  assign shift1 = !sop4_n && (load_offset[1] || load_offset[0]);
  assign shift2 = !sop4_n && load_offset[0];
  assign shift_three = shift1 && load_offset[1];
  assign shift_two = shift1 && !load_offset[1];

  for (genvar i = 0; i < 8; i++) begin : g_tail
    AO222x2_ASAP7_75t_L u_last (
      .A1 (shift_three), .A2 (tail_now[i]),
      .B1 (shift_two), .B2 (tail_now[8 + i]),
      .C1 (!shift1), .C2 (tail_now[16 + i]),
      .Y  (tail_now_new[8 + i])
    );
    AO22x1_ASAP7_75t_L u_second (
      .A1 (shift2), .A2 (tail_now[i]),
      .B1 (!shift2), .B2 (tail_now[8 + i]),
      .Y  (tail_now_new[i])
    );
  end

  // Drive the first byte's ports from the new flops
  assign pay_first_byte_port = ~pay_first_byte_n;

endmodule
