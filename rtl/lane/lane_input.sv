// Receive and command input

module lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         advance,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [7:0]   rx_conn,
  input  logic [31:0]  rx_seq,
  input  logic [15:0]  rx_len,
  input  logic         rx_csum_ok,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cmd_conn,
  input  logic [31:0]  cmd_seq,
  input  logic [1:0]   cmd_protocol,
  input  logic [1:0]   cmd_options,

  // Slot entering L1
  output logic         slot_valid,
  output logic [1:0]   slot_kind,
  output logic         slot_sop,
  output logic         slot_eop,
  output logic         slot_command,
  output logic [7:0]   slot_conn,
  output logic         slot_tag,
  output logic [5:0]   slot_bytes,
  output logic         slot_length_fault,
  output logic [255:0] slot_data,

  // Segment or command of the slot in L0
  output logic [7:0]   segment_conn,
  output logic [31:0]  segment_seq,
  output logic [15:0]  segment_length,
  output logic         segment_csum_ok,
  output logic [1:0]   segment_op,
  output logic [1:0]   segment_protocol,
  output logic [1:0]   segment_options
);

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  logic         running;
  logic         open;
  logic         gap_due;
  logic         token;
  logic         command_pending;
  logic         open_next;
  logic         gap_due_next;
  logic         command_pending_next;
  logic         cmd_ready_next;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [7:0]   skid_conn;
  logic [31:0]  skid_seq;
  logic [15:0]  skid_len;
  logic         skid_csum_ok;

  logic         rx_take;
  logic         source_valid;
  logic [255:0] source_data;
  logic         source_sop;
  logic         source_eop;
  logic [7:0]   source_conn;
  logic [31:0]  source_seq;
  logic [15:0]  source_len;
  logic         source_csum_ok;

  logic         insert_end;
  logic         insert_token;
  logic         command_transfer;
  logic         take_command;
  logic         take_word;
  logic         discard;
  logic         consumed;
  logic         skid_valid_next;
  logic [11:0]  words_seen;
  logic [11:0]  words_expected;

  // Take the skid register first, then the port
  assign rx_take = rx_valid && rx_ready;
  assign source_valid = skid_valid || rx_take;
  assign source_data = skid_valid ? skid_data : rx_data;
  assign source_sop = skid_valid ? skid_sop : rx_sop;
  assign source_eop = skid_valid ? skid_eop : rx_eop;
  assign source_conn = skid_valid ? skid_conn : rx_conn;
  assign source_seq = skid_valid ? skid_seq : rx_seq;
  assign source_len = skid_valid ? skid_len : rx_len;
  assign source_csum_ok = skid_valid ? skid_csum_ok : rx_csum_ok;

  // Pick what enters L0. The cycle after an eop or a command is an end slot,
  // so the idle cycle between segments survives any stall.
  assign insert_end = gap_due;
  assign insert_token = !gap_due && source_valid && source_sop && open;
  assign command_transfer = cmd_valid && cmd_ready;
  assign take_command = command_transfer || command_pending;
  assign take_word = !gap_due && !take_command && source_valid && (open != source_sop);
  assign discard = !gap_due && !take_command && source_valid && !open && !source_sop;
  assign consumed = advance && (take_word || discard);
  assign skid_valid_next = source_valid && !consumed;

  // Segment state after this cycle
  always_comb begin
    open_next = open;
    gap_due_next = gap_due;
    if (advance) begin
      if (insert_end || insert_token) begin
        open_next = 1'b0;
        gap_due_next = 1'b0;
      end else if (take_command) begin
        gap_due_next = 1'b1;
      end else if (take_word) begin
        open_next = !source_eop;
        gap_due_next = source_eop;
      end
    end
  end

  // Offer the command slot one cycle ahead, so that cmd_ready and rx_ready
  // are flops. A command that meets a stall waits at L0 for the next advance.
  // The offer also waits until no word stands in the skid register or on rx,
  // because the port may have taken that word before the command. The
  // receive slice holds the port while it waits, so no word can follow.
  assign command_pending_next = take_command && !advance;
  assign cmd_ready_next = running && cmd_valid && advance && !open_next && !gap_due_next && !skid_valid && !rx_valid;

  // Skid register, so that rx_ready is a flop
  logic skid_clk;
  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (rx_take && !consumed),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= rx_data;
    skid_sop <= rx_sop;
    skid_eop <= rx_eop;
    skid_conn <= rx_conn;
    skid_seq <= rx_seq;
    skid_len <= rx_len;
    skid_csum_ok <= rx_csum_ok;
  end

  // Segment sideband, or the command words
  logic segment_clk;
  logic segment_start;
  assign segment_start = command_transfer || (advance && take_word && source_sop);

  clock_gate u_gate_segment (
    .clk         (clk),
    .enable      (segment_start),
    .test_enable (scan_enable),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (command_transfer) begin
      segment_conn <= cmd_conn;
      segment_seq <= cmd_seq;
      segment_length <= '0;
      segment_csum_ok <= 1'b0;
      segment_op <= cmd_op;
      segment_protocol <= cmd_protocol;
      segment_options <= cmd_options;
    end else begin
      segment_conn <= source_conn;
      segment_seq <= source_seq;
      segment_length <= source_len;
      segment_csum_ok <= source_csum_ok;
      segment_op <= '0;
      segment_protocol <= '0;
      segment_options <= '0;
    end
  end

  // Register the L0 word
  logic         l0_valid;
  logic [1:0]   l0_kind;
  logic         l0_sop;
  logic         l0_eop;
  logic         l0_command;
  logic [7:0]   l0_conn;
  logic         l0_tag;
  logic [255:0] l0_data;
  logic [7:0]   conn_next;

  // Keep the connection of each slot in L0, because a command accepted in a
  // stall loads the sideband while the end slot before it still waits there
  always_comb begin
    if (command_transfer) begin
      conn_next = cmd_conn;
    end else if (take_word && source_sop) begin
      conn_next = source_conn;
    end else begin
      conn_next = segment_conn;
    end
  end

  logic data_clk;
  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (advance && take_word),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    l0_data <= source_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      open <= 1'b0;
      gap_due <= 1'b0;
      token <= 1'b0;
      command_pending <= 1'b0;
      cmd_ready <= 1'b0;
      skid_valid <= 1'b0;
      rx_ready <= 1'b0;
      l0_valid <= 1'b0;
      l0_kind <= KIND_WORD;
      l0_sop <= 1'b0;
      l0_eop <= 1'b0;
      l0_command <= 1'b0;
      l0_conn <= '0;
      l0_tag <= 1'b0;
      words_seen <= '0;
    end else begin
      running <= 1'b1;
      open <= open_next;
      gap_due <= gap_due_next;
      command_pending <= command_pending_next;
      cmd_ready <= cmd_ready_next;
      skid_valid <= skid_valid_next;

      // Hold the port while L0 is due for an end slot or a command, so that
      // every accepted word enters L0 in the cycle it is accepted
      rx_ready <= !skid_valid_next && !gap_due_next && !cmd_ready_next && !command_pending_next;

      if (advance) begin
        l0_valid <= insert_end || insert_token || take_command || take_word;
        l0_sop <= take_command || (take_word && source_sop);
        l0_eop <= take_command || (take_word && source_eop);
        token <= insert_token;
        if (insert_end || insert_token) begin
          l0_kind <= KIND_END;
        end else if (take_command) begin
          l0_kind <= KIND_COMMAND;
          l0_command <= 1'b1;
          l0_conn <= conn_next;
          l0_tag <= !l0_tag;
        end else if (take_word) begin
          l0_kind <= KIND_WORD;
          l0_conn <= conn_next;
          if (source_sop) begin
            l0_command <= 1'b0;
            l0_tag <= !l0_tag;
            words_seen <= 12'd1;
          end else begin
            words_seen <= words_seen + 12'd1;
          end
        end
      end
    end
  end

  // Valid bytes and the eop against the length
  assign words_expected = 12'((17'(segment_length) + 17'd31) >> 5);

  always_comb begin
    slot_bytes = 6'd32;
    if (l0_eop) begin
      slot_bytes = {1'b0, 5'(segment_length - 16'd1)} + 6'd1;
    end
  end

  always_comb begin
    if (l0_kind == KIND_END) begin
      slot_length_fault = token;
    end else if (l0_kind == KIND_COMMAND) begin
      slot_length_fault = 1'b0;
    end else begin
      slot_length_fault = segment_length == 16'd0
                          || (l0_eop && words_seen < words_expected)
                          || (!l0_eop && words_seen == words_expected);
    end
  end

  assign slot_valid = l0_valid;
  assign slot_kind = l0_kind;
  assign slot_sop = l0_sop;
  assign slot_eop = l0_eop;
  assign slot_command = l0_command;
  assign slot_conn = l0_conn;
  assign slot_tag = l0_tag;
  assign slot_data = l0_data;

endmodule
