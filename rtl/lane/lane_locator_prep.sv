// Record locator preparation

module lane_locator_prep #(
  parameter int RECORD_STARTS_PER_WORD = 1
) (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         advance,

  // Slot in L4
  input  logic         slot_valid,
  input  logic [1:0]   slot_kind,
  input  logic         slot_sop,
  input  logic [7:0]   slot_conn,
  input  logic [1:0]   slot_protocol,
  input  logic [5:0]   slot_bytes,
  input  logic [255:0] slot_data,
  input  logic         slot_clear,

  // Entry and sideband of the segment
  input  logic [31:0]  entry_bytes_left,
  input  logic [5:0]   entry_header_seen,
  input  logic [55:0]  entry_saved_head,

  // Running state of the locator
  input  logic         segment_valid,
  input  logic [7:0]   segment_conn,
  input  logic [55:0]  running_tail,

  // Segment start for the locator
  output logic         load,
  output logic         load_keep,
  output logic [31:0]  load_next_start,
  output logic         load_length_pending,
  output logic         load_capture_active,
  output logic [6:0]   load_capture_start,
  output logic [31:0]  load_capture_length,
  output logic [5:0]   load_capture_target,
  output logic [55:0]  load_tail,

  // Registered for L5
  output logic [55:0]  window_tail,
  output logic [17:0]  short_record,
  output logic [6:0]   follow_record
);

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] PROTOCOL_NVME = 2'd2;
  localparam logic [1:0] PROTOCOL_TLS = 2'd3;

  logic        word_slot;
  logic [55:0] previous_tail;
  logic [55:0] saved_tail;
  logic [55:0] tail_now;
  logic [5:0]  length_point;
  logic [31:0] entry_length;

  assign word_slot = slot_valid && slot_kind == KIND_WORD;

  // Keep the running state when the locator last saw this connection,
  // since the entry read at L1 can miss its write-back
  assign load = advance && slot_valid && slot_sop && slot_kind != KIND_END;
  assign load_keep = segment_valid && segment_conn == slot_conn && !slot_clear;

  // Derive the record fields from the entry
  assign length_point = (slot_protocol == PROTOCOL_TLS) ? 6'd5 : 6'd8;
  assign entry_length = entry_bytes_left + 32'(entry_header_seen);
  assign load_next_start = entry_bytes_left;
  assign load_capture_active = entry_header_seen != 6'd0;
  assign load_length_pending = load_capture_active && entry_header_seen < length_point;
  assign load_capture_start = -{1'b0, entry_header_seen};
  assign load_capture_length = entry_length;

  always_comb begin
    case (slot_protocol)
      PROTOCOL_TLS: load_capture_target = 6'd5;
      PROTOCOL_NVME: load_capture_target = (entry_length < 32'd48) ? entry_length[5:0] : 6'd48;
      default: load_capture_target = 6'd48;
    endcase
  end

  // Align the saved header bytes to end just before the first word
  assign saved_tail = 56'({entry_saved_head, 56'd0} >> (8 * entry_header_seen));
  assign load_tail = saved_tail;

  // Pick the bytes before the word
  assign tail_now = !slot_sop ? previous_tail : load_keep ? running_tail : saved_tail;

  logic tail_clk;
  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (advance && word_slot),
    .test_enable (scan_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    previous_tail <= slot_data[255:200];
  end

  logic window_clk;
  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_tail <= tail_now;
  end

  if (RECORD_STARTS_PER_WORD == 1) begin : g_short

    // Flag records that end inside the word with the next length field in
    // it too, for starts at bytes -7 to 10. Only starts from byte 0 hold. A
    // start before the word is a pending length, and the locator resolves
    // the start behind it in the same step from its flag and position.
    logic [199:0] window;
    logic [17:0]  short_now;
    logic [6:0]   follow_now;
    assign window = {slot_data[143:0], tail_now};

    always_ff @(posedge window_clk) begin
      follow_record <= follow_now;
    end

    for (genvar i = 0; i < 18; i++) begin : g_position
      logic [7:0]  byte3;
      logic [7:0]  byte4;
      logic [31:0] plen;
      logic [15:0] tls_field;
      logic [6:0]  room;
      logic        next_in_word;

      assign byte3 = window[8 * (i + 3) +: 8];
      assign byte4 = window[8 * (i + 4) +: 8];
      assign plen = window[8 * (i + 4) +: 32];
      assign tls_field = {byte3, byte4};

      // Bytes from the start to the end of the word's valid bytes
      assign room = {1'b0, slot_bytes} + 7'd7 - 7'(i);

      // Compare the low bits only, since a word holds at most 32 bytes and
      // a record that ends in it is shorter than 32 bytes
      always_comb begin
        case (slot_protocol)
          PROTOCOL_TLS: next_in_word = room >= 7'd10 && tls_field[15:5] == 11'd0 && tls_field[4]
                                       && tls_field[4:0] < 5'(room - 7'd9);
          PROTOCOL_NVME: next_in_word = room >= 7'd8 && plen[31:5] == 27'd0 && plen[4:3] == 2'b11
                                        && 6'(plen[4:0]) < 6'(room - 7'd7);
          default: next_in_word = 1'b0;
        endcase
      end

      if (i < 7) begin : g_before
        assign short_now[i] = 1'b0;
        assign follow_now[i] = next_in_word;
      end else begin : g_inside
        assign short_now[i] = next_in_word;
      end
    end

    always_ff @(posedge window_clk) begin
      short_record <= short_now;
    end

  end else begin : g_no_short

    assign short_record = '0;
    assign follow_record = '0;

  end

endmodule
