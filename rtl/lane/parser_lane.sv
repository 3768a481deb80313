// Parser lane

module parser_lane #(
  parameter int RECORD_STARTS_PER_WORD = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [7:0]   rx_conn,
  input  logic [31:0]  rx_seq,
  input  logic [15:0]  rx_len,
  input  logic         rx_csum_ok,

  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [255:0] pay_data,
  output logic         pay_sop,
  output logic         pay_eop,
  output logic [5:0]   pay_bytes,
  output logic [7:0]   pay_conn,
  output logic         pay_parsed,
  output logic [4:0]   pay_first_byte,
  output logic [31:0]  pay_mark,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         desc_last,
  output logic [255:0] desc_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cmd_conn,
  input  logic [31:0]  cmd_seq,
  input  logic [1:0]   cmd_protocol,
  input  logic [1:0]   cmd_options,
  output logic         rsp_valid,
  output logic [255:0] rsp_entry,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] OP_SETUP = 2'd1;
  localparam logic [1:0] OP_RESYNC = 2'd2;
  localparam logic [1:0] SYNC_OUT = 2'd2;

  logic clk;
  logic rst_n;
  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // Tie off scan until the flow stitches the chains
  assign scan_out = '0;

  logic advance;
  logic hold;
  logic descriptor_stop;

  // Slots of L1 to L5
  logic         stage_valid [1:5];
  logic [1:0]   stage_kind [1:5];
  logic         stage_sop [1:5];
  logic         stage_eop [1:5];
  logic         stage_command [1:5];
  logic [7:0]   stage_conn [1:5];
  logic         stage_tag [1:5];
  logic [5:0]   stage_bytes [1:5];
  logic         stage_length_fault [1:5];
  logic [255:0] stage_data [1:5];

  logic         next_valid [1:5];
  logic [1:0]   next_kind [1:5];
  logic         next_sop [1:5];
  logic         next_eop [1:5];
  logic         next_command [1:5];
  logic [7:0]   next_conn [1:5];
  logic         next_tag [1:5];
  logic [5:0]   next_bytes [1:5];
  logic         next_length_fault [1:5];
  logic [255:0] next_data [1:5];

  // L0 input register
  logic [7:0]   l0_conn;
  logic [31:0]  l0_seq;
  logic [15:0]  l0_length;
  logic         l0_csum_ok;
  logic [1:0]   l0_op;
  logic [1:0]   l0_protocol;
  logic [1:0]   l0_options;

  lane_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .advance           (advance),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_sop            (rx_sop),
    .rx_eop            (rx_eop),
    .rx_conn           (rx_conn),
    .rx_seq            (rx_seq),
    .rx_len            (rx_len),
    .rx_csum_ok        (rx_csum_ok),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_conn          (cmd_conn),
    .cmd_seq           (cmd_seq),
    .cmd_protocol      (cmd_protocol),
    .cmd_options       (cmd_options),
    .slot_valid        (next_valid[1]),
    .slot_kind         (next_kind[1]),
    .slot_sop          (next_sop[1]),
    .slot_eop          (next_eop[1]),
    .slot_command      (next_command[1]),
    .slot_conn         (next_conn[1]),
    .slot_tag          (next_tag[1]),
    .slot_bytes        (next_bytes[1]),
    .slot_length_fault (next_length_fault[1]),
    .slot_data         (next_data[1]),
    .segment_conn      (l0_conn),
    .segment_seq       (l0_seq),
    .segment_length    (l0_length),
    .segment_csum_ok   (l0_csum_ok),
    .segment_op        (l0_op),
    .segment_protocol  (l0_protocol),
    .segment_options   (l0_options)
  );

  // Register the stages
  for (genvar k = 1; k <= 5; k++) begin : g_stage
    if (k > 1) begin : g_link
      assign next_valid[k] = stage_valid[k - 1];
      assign next_kind[k] = stage_kind[k - 1];
      assign next_sop[k] = stage_sop[k - 1];
      assign next_eop[k] = stage_eop[k - 1];
      assign next_command[k] = stage_command[k - 1];
      assign next_conn[k] = stage_conn[k - 1];
      assign next_tag[k] = stage_tag[k - 1];
      assign next_bytes[k] = stage_bytes[k - 1];
      assign next_length_fault[k] = stage_length_fault[k - 1];
      if (k < 4) begin : g_data
        assign next_data[k] = stage_data[k - 1];
      end
    end

    lane_stage u_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .advance         (advance),
      .in_valid        (next_valid[k]),
      .in_kind         (next_kind[k]),
      .in_sop          (next_sop[k]),
      .in_eop          (next_eop[k]),
      .in_command      (next_command[k]),
      .in_conn         (next_conn[k]),
      .in_tag          (next_tag[k]),
      .in_bytes        (next_bytes[k]),
      .in_length_fault (next_length_fault[k]),
      .in_data         (next_data[k]),
      .valid           (stage_valid[k]),
      .kind            (stage_kind[k]),
      .sop             (stage_sop[k]),
      .eop             (stage_eop[k]),
      .command         (stage_command[k]),
      .conn            (stage_conn[k]),
      .tag             (stage_tag[k]),
      .bytes           (stage_bytes[k]),
      .length_fault    (stage_length_fault[k]),
      .data            (stage_data[k])
    );
  end

  // Sideband per segment in flight, two deep by tag
  logic [7:0]   tag_conn [2];
  logic [31:0]  tag_seq [2];
  logic [15:0]  tag_length [2];
  logic         tag_csum_ok [2];
  logic [1:0]   tag_op [2];
  logic [1:0]   tag_protocol [2];
  logic [1:0]   tag_options [2];

  for (genvar t = 0; t < 2; t++) begin : g_tag
    logic        tag_clk;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] length;
    logic        csum_ok;
    logic [1:0]  op;
    logic [1:0]  protocol;
    logic [1:0]  options;

    clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (advance && next_valid[1] && next_sop[1] && next_tag[1] == 1'(t)),
      .test_enable (scan_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      conn <= l0_conn;
      seq <= l0_seq;
      length <= l0_length;
      csum_ok <= l0_csum_ok;
      op <= l0_op;
      protocol <= l0_protocol;
      options <= l0_options;
    end

    assign tag_conn[t] = conn;
    assign tag_seq[t] = seq;
    assign tag_length[t] = length;
    assign tag_csum_ok[t] = csum_ok;
    assign tag_op[t] = op;
    assign tag_protocol[t] = protocol;
    assign tag_options[t] = options;
  end

  // L1 and L2 state read, buffer compare and capture
  logic         read_fresh;
  logic         write_back;
  logic [7:0]   write_conn;
  logic [255:0] write_entry;
  logic [255:0] entry [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fresh <= 1'b0;
    end else begin
      read_fresh <= advance && next_valid[1] && next_sop[1];
    end
  end

  lane_state_access u_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .read            (read_fresh && stage_valid[1]),
    .read_conn       (stage_conn[1]),
    .read_tag        (stage_tag[1]),
    .owner_set       (advance && next_valid[1] && next_sop[1]),
    .owner_set_tag   (next_tag[1]),
    .owner_conn0     (tag_conn[0]),
    .owner_conn1     (tag_conn[1]),
    .owner_clear     (advance && stage_valid[4] && stage_sop[4]),
    .owner_clear_tag (stage_tag[4]),
    .write_back      (write_back),
    .write_conn      (write_conn),
    .write_entry     (write_entry),
    .entry0          (entry[0]),
    .entry1          (entry[1]),
    .buffer_entry    (rsp_entry)
  );

  // L3 sequence check
  logic         fault_now;
  logic [7:0]   fault_conn;
  logic         fault_tag;
  logic         check_parsed;
  logic [37:0]  check_fields;
  logic         forward_valid;
  logic [7:0]   forward_conn;
  logic [37:0]  forward_fields;
  logic         l3_tag;

  assign l3_tag = stage_tag[3];

  lane_seq_check u_seq_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .advance          (advance),
    .slot_valid       (stage_valid[3]),
    .slot_kind        (stage_kind[3]),
    .slot_sop         (stage_sop[3]),
    .slot_conn        (stage_conn[3]),
    .slot_tag         (l3_tag),
    .segment_seq      (tag_seq[l3_tag]),
    .segment_length   (tag_length[l3_tag]),
    .segment_csum_ok  (tag_csum_ok[l3_tag]),
    .command_op       (tag_op[l3_tag]),
    .command_protocol (tag_protocol[l3_tag]),
    .command_options  (tag_options[l3_tag]),
    .entry_fields     (entry[l3_tag][37:0]),
    .forward_valid    (forward_valid),
    .forward_conn     (forward_conn),
    .forward_fields   (forward_fields),
    .fault_now        (fault_now),
    .fault_conn       (fault_conn),
    .fault_tag        (fault_tag),
    .tag_seq0         (tag_seq[0]),
    .tag_seq1         (tag_seq[1]),
    .parsed           (check_parsed),
    .fields_out       (check_fields)
  );

  // End and command slots carry the sequence fields in place of data
  assign next_data[4] = (stage_kind[3] == KIND_WORD) ? stage_data[3] : {stage_data[3][255:38], check_fields};

  // L4 verdict and fields, patched in place by a later fault
  logic         l4_parsed;
  logic [1:0]   l4_protocol;
  logic [1:0]   l4_options;
  logic         l4_patched_parsed;
  logic [37:0]  l4_patched_fields;
  logic         l4_hit;
  logic         l4_tag;
  logic         l4_clear;

  assign l4_tag = stage_tag[4];
  assign l4_clear = stage_kind[4] == KIND_COMMAND && (tag_op[l4_tag] == OP_SETUP || tag_op[l4_tag] == OP_RESYNC);

  // Leave a setup or resync unpatched, because it replaces the entry. Its
  // end slot never meets a fault here, since the command is then in L5.
  assign l4_hit = fault_now && stage_valid[4] && stage_conn[4] == fault_conn && !l4_clear;

  always_comb begin
    l4_patched_parsed = l4_parsed;
    l4_patched_fields = stage_data[4][37:0];
    if (l4_hit) begin
      l4_patched_fields[33:32] = SYNC_OUT;
      if (stage_tag[4] != fault_tag) begin
        l4_patched_parsed = 1'b0;
        if (l4_parsed) begin
          l4_patched_fields[31:0] = tag_seq[stage_tag[4]];
        end
      end
    end
  end

  logic verdict_clk;
  clock_gate u_gate_verdict (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    l4_parsed <= check_parsed;
    l4_protocol <= check_fields[35:34];
    l4_options <= check_fields[37:36];
  end

  // L4 locator preparation
  logic         load;
  logic         load_keep;
  logic [31:0]  load_next_start;
  logic         load_length_pending;
  logic         load_capture_active;
  logic [6:0]   load_capture_start;
  logic [31:0]  load_capture_length;
  logic [5:0]   load_capture_target;
  logic [55:0]  load_tail;
  logic [55:0]  window_tail;
  logic [17:0]  short_record;
  logic [6:0]   follow_record;
  logic         segment_valid;
  logic [7:0]   segment_conn;
  logic [55:0]  running_tail;

  lane_locator_prep #(
    .RECORD_STARTS_PER_WORD (RECORD_STARTS_PER_WORD)
  ) u_prep (
    .clk                 (clk),
    .scan_enable         (scan_enable),
    .advance             (advance),
    .slot_valid          (stage_valid[4]),
    .slot_kind           (stage_kind[4]),
    .slot_sop            (stage_sop[4]),
    .slot_conn           (stage_conn[4]),
    .slot_protocol       (l4_protocol),
    .slot_bytes          (stage_bytes[4]),
    .slot_data           (stage_data[4]),
    .slot_clear          (l4_clear),
    .entry_bytes_left    (entry[l4_tag][159:128]),
    .entry_header_seen   (entry[l4_tag][165:160]),
    .entry_saved_head    (entry[l4_tag][95:40]),
    .segment_valid       (segment_valid),
    .segment_conn        (segment_conn),
    .running_tail        (running_tail),
    .load                (load),
    .load_keep           (load_keep),
    .load_next_start     (load_next_start),
    .load_length_pending (load_length_pending),
    .load_capture_active (load_capture_active),
    .load_capture_start  (load_capture_start),
    .load_capture_length (load_capture_length),
    .load_capture_target (load_capture_target),
    .load_tail           (load_tail),
    .window_tail         (window_tail),
    .short_record        (short_record),
    .follow_record       (follow_record)
  );


  // L5 verdict after the patch
  logic         l5_parsed;
  logic [1:0]   l5_protocol;
  logic [1:0]   l5_options;

  assign next_data[5] = (stage_kind[4] == KIND_WORD) ? stage_data[4] : {stage_data[4][255:38], l4_patched_fields};

  always_ff @(posedge verdict_clk) begin
    l5_parsed <= l4_patched_parsed;
    l5_protocol <= l4_protocol;
    l5_options <= l4_options;
  end

  // L5 record locator
  logic [31:0]  locator_mark;
  logic         event0_valid;
  logic [6:0]   event0_start;
  logic [5:0]   event0_count;
  logic [31:0]  event0_length;
  logic         event1_valid;
  logic [6:0]   event1_start;
  logic [5:0]   event1_count;
  logic [31:0]  event1_length;
  logic         capture_continues;
  logic [6:0]   capture_position;
  logic [31:0]  word_seq;
  logic         saved_load;
  logic [175:0] saved_bytes;
  logic [31:0]  snapshot_bytes_left;
  logic [5:0]   snapshot_header_seen;
  logic         segment_fault;
  logic [1:0]   descriptor_bound;

  lane_locator #(
    .RECORD_STARTS_PER_WORD (RECORD_STARTS_PER_WORD)
  ) u_locator (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .advance              (advance),
    .load                 (load),
    .load_keep            (load_keep),
    .load_clear           (l4_clear),
    .load_conn            (stage_conn[4]),
    .load_word_seq        (tag_seq[l4_tag]),
    .load_next_start      (load_next_start),
    .load_length_pending  (load_length_pending),
    .load_capture_active  (load_capture_active),
    .load_capture_start   (load_capture_start),
    .load_capture_length  (load_capture_length),
    .load_capture_target  (load_capture_target),
    .load_tail            (load_tail),
    .load_saved           ({entry[l4_tag][255:168], entry[l4_tag][127:40]}),
    .slot_valid           (stage_valid[5]),
    .slot_kind            (stage_kind[5]),
    .slot_sop             (stage_sop[5]),
    .slot_eop             (stage_eop[5]),
    .slot_parsed          (l5_parsed),
    .slot_length_fault    (stage_length_fault[5]),
    .slot_conn            (stage_conn[5]),
    .slot_tag             (stage_tag[5]),
    .slot_protocol        (l5_protocol),
    .slot_options         (l5_options),
    .slot_bytes           (stage_bytes[5]),
    .slot_data            (stage_data[5]),
    .window_tail          (window_tail),
    .short_record         (short_record),
    .follow_record        (follow_record),
    .segment_valid        (segment_valid),
    .segment_conn         (segment_conn),
    .tail                 (running_tail),
    .hold                 (hold),
    .descriptor_bound     (descriptor_bound),
    .fault_now            (fault_now),
    .fault_conn           (fault_conn),
    .fault_tag            (fault_tag),
    .mark                 (locator_mark),
    .event0_valid         (event0_valid),
    .event0_start         (event0_start),
    .event0_count         (event0_count),
    .event0_length        (event0_length),
    .event1_valid         (event1_valid),
    .event1_start         (event1_start),
    .event1_count         (event1_count),
    .event1_length        (event1_length),
    .capture_continues    (capture_continues),
    .capture_position     (capture_position),
    .word_seq_out         (word_seq),
    .saved_load           (saved_load),
    .saved                (saved_bytes),
    .snapshot_bytes_left  (snapshot_bytes_left),
    .snapshot_header_seen (snapshot_header_seen),
    .segment_fault        (segment_fault)
  );

  // L6 output register and descriptor events
  logic         l6_valid;
  logic         l6_fresh;
  logic [1:0]   l6_kind;
  logic         l6_command;
  logic [255:0] l6_data;
  logic [1:0]   l6_protocol;
  logic [31:0]  l6_word_seq;
  logic         l6_event0_valid;
  logic [6:0]   l6_event0_start;
  logic [5:0]   l6_event0_count;
  logic [31:0]  l6_event0_length;
  logic         l6_event1_valid;
  logic [6:0]   l6_event1_start;
  logic [5:0]   l6_event1_count;
  logic [31:0]  l6_event1_length;
  logic         l6_capture_continues;
  logic [6:0]   l6_capture_position;
  logic [255:0] l5_out_data;
  logic [37:0]  l5_fields;

  // End slots leave the locator with the entry's sequence and record fields
  always_comb begin
    l5_fields = stage_data[5][37:0];
    if (segment_fault) begin
      l5_fields[33:32] = SYNC_OUT;
    end
    if (stage_kind[5] == KIND_WORD) begin
      l5_out_data = stage_data[5];
    end else begin
      l5_out_data = {stage_data[5][255:76], snapshot_header_seen, snapshot_bytes_left, l5_fields};
    end
  end

  logic output_clk;
  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l6_kind <= stage_kind[5];
    l6_command <= stage_command[5];
    l6_data <= l5_out_data;
    pay_sop <= stage_sop[5];
    pay_eop <= stage_eop[5];
    pay_bytes <= stage_bytes[5];
    pay_conn <= stage_conn[5];
    pay_parsed <= l5_parsed;
    pay_mark <= locator_mark;
    l6_protocol <= l5_protocol;
    l6_word_seq <= word_seq;
    l6_event0_valid <= event0_valid;
    l6_event0_start <= event0_start;
    l6_event0_count <= event0_count;
    l6_event0_length <= event0_length;
    l6_event1_valid <= event1_valid;
    l6_event1_start <= event1_start;
    l6_event1_count <= event1_count;
    l6_event1_length <= event1_length;
    l6_capture_continues <= capture_continues;
    l6_capture_position <= capture_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l6_valid <= 1'b0;
      l6_fresh <= 1'b0;
    end else begin
      l6_fresh <= advance && stage_valid[5];
      if (advance) begin
        l6_valid <= stage_valid[5];
      end else if (!pay_valid || pay_ready) begin
        l6_valid <= 1'b0;
      end
    end
  end

  assign pay_valid = l6_valid && l6_kind == KIND_WORD;
  assign pay_data = l6_data;
  assign pay_first_byte = '0;

  // L6 header capture and descriptors
  logic         push0;
  logic [463:0] push0_data;
  logic         push1;
  logic [463:0] push1_data;
  logic [175:0] saved_after;
  logic [2:0]   descriptor_count;

  lane_header_capture u_capture (
    .clk               (clk),
    .scan_enable       (scan_enable),
    .load              (advance && stage_valid[5] && stage_sop[5] && saved_load),
    .load_saved        (saved_bytes),
    .fresh             (l6_fresh),
    .data              (l6_data),
    .conn              (pay_conn),
    .protocol          (l6_protocol),
    .word_seq          (l6_word_seq),
    .event0_valid      (l6_event0_valid),
    .event0_start      (l6_event0_start),
    .event0_count      (l6_event0_count),
    .event0_length     (l6_event0_length),
    .event1_valid      (l6_event1_valid),
    .event1_start      (l6_event1_start),
    .event1_count      (l6_event1_count),
    .event1_length     (l6_event1_length),
    .capture_continues (l6_capture_continues),
    .capture_position  (l6_capture_position),
    .push0             (push0),
    .push0_data        (push0_data),
    .push1             (push1),
    .push1_data        (push1_data),
    .saved             (saved_after)
  );

  lane_descriptor_buffer u_descriptors (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push0       (push0),
    .push0_data  (push0_data),
    .push1       (push1),
    .push1_data  (push1_data),
    .count       (descriptor_count),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_last   (desc_last),
    .desc_data   (desc_data)
  );

  // Write back the whole entry at the end slot
  assign write_back = l6_fresh && l6_kind == KIND_END;
  assign write_conn = pay_conn;
  assign write_entry = {saved_after[175:88], 2'b00, l6_data[75:70], l6_data[69:38], saved_after[87:0], 2'b00,
                        l6_data[37:0]};
  assign forward_valid = write_back;
  assign forward_conn = pay_conn;
  assign forward_fields = l6_data[37:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= write_back && l6_command;
    end
  end

  // Stall on a full output, a full descriptor buffer or a held word. The
  // buffer check counts no pop, because desc_ready must stay off the enables.
  assign descriptor_stop = 4'(descriptor_count) + 4'(push0) + 4'(push1) + 4'(descriptor_bound) > 4'd4;
  assign advance = (!pay_valid || pay_ready) && !descriptor_stop && !hold;

endmodule
