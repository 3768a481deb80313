// Sequence check

module lane_seq_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        advance,

  // Slot in L3
  input  logic        slot_valid,
  input  logic [1:0]  slot_kind,
  input  logic        slot_sop,
  input  logic [7:0]  slot_conn,
  input  logic        slot_tag,

  // Sideband of the segment, or the command words
  input  logic [31:0] segment_seq,
  input  logic [15:0] segment_length,
  input  logic        segment_csum_ok,
  input  logic [1:0]  command_op,
  input  logic [1:0]  command_protocol,
  input  logic [1:0]  command_options,

  // Sequence fields read at L1, and the end slot in L6
  input  logic [37:0] entry_fields,
  input  logic        forward_valid,
  input  logic [7:0]  forward_conn,
  input  logic [37:0] forward_fields,

  // Framing or length fault found in L5
  input  logic        fault_now,
  input  logic [7:0]  fault_conn,
  input  logic        fault_tag,
  input  logic [31:0] tag_seq0,
  input  logic [31:0] tag_seq1,

  output logic        parsed,
  output logic [37:0] fields_out
);

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] OP_SETUP = 2'd1;
  localparam logic [1:0] OP_RESYNC = 2'd2;
  localparam logic [1:0] SYNC_IN = 2'd1;
  localparam logic [1:0] SYNC_OUT = 2'd2;

  // Last segment through the check
  logic        last_valid;
  logic [7:0]  last_conn;
  logic        last_tag;
  logic        last_replace;
  logic        last_parsed;
  logic [37:0] last_fields;

  logic [37:0] fields_in;
  logic [31:0] expected;
  logic [1:0]  sync;
  logic [1:0]  protocol;
  logic [31:0] ahead;
  logic [31:0] behind;
  logic        check_parsed;
  logic [37:0] check_fields;
  logic        slot_parsed;
  logic [37:0] slot_fields;
  logic        replace;
  logic        slot_replace;

  // Pick the latest state of the connection
  always_comb begin
    if (last_valid && last_conn == slot_conn) begin
      fields_in = last_fields;
    end else if (forward_valid && forward_conn == slot_conn) begin
      fields_in = forward_fields;
    end else begin
      fields_in = entry_fields;
    end
  end

  assign expected = fields_in[31:0];
  assign sync = fields_in[33:32];
  assign protocol = fields_in[35:34];
  assign ahead = segment_seq - expected;
  assign behind = expected - segment_seq;

  // Verdict
  always_comb begin
    check_parsed = 1'b0;
    check_fields = fields_in;
    if (slot_kind == KIND_COMMAND) begin
      if (command_op == OP_SETUP) begin
        check_fields = {command_options, command_protocol, (command_protocol == 2'd0) ? 2'd0 : SYNC_IN, segment_seq};
      end else if (command_op == OP_RESYNC) begin
        check_fields = {fields_in[37:34], (protocol == 2'd0) ? 2'd0 : SYNC_IN, segment_seq};
      end
    end else if (!segment_csum_ok || sync != SYNC_IN) begin
      check_parsed = 1'b0;
    end else if (ahead == 32'd0) begin
      check_parsed = 1'b1;
      check_fields[31:0] = expected + 32'(segment_length);
    end else if (ahead[31] && behind >= 32'(segment_length)) begin
      check_parsed = 1'b0;
    end else begin
      check_fields[33:32] = SYNC_OUT;
    end
  end

  // A sop takes the verdict, later slots of the segment repeat it
  assign slot_parsed = slot_sop ? check_parsed : last_parsed;
  assign slot_fields = slot_sop ? check_fields : last_fields;

  // Mark a setup or resync and its end slot
  assign replace = slot_kind == KIND_COMMAND && (command_op == OP_SETUP || command_op == OP_RESYNC);
  assign slot_replace = slot_sop ? replace : last_replace;

  // Force out of sync behind a fault of the same connection, and cancel the
  // parse of a later segment that was checked before the fault was known.
  // A setup or resync is left alone, because it replaces the fields that
  // the fault would patch. An entry read is patched like a segment.
  function automatic logic [38:0] patch(input logic [7:0] conn, input logic tag, input logic parsed_in,
                                        input logic [37:0] fields, input logic keep);
    logic [38:0] result;
    result = {parsed_in, fields};
    if (fault_now && conn == fault_conn && !keep) begin
      result[33:32] = SYNC_OUT;
      if (tag != fault_tag) begin
        result[38] = 1'b0;
        if (parsed_in) begin
          result[31:0] = tag ? tag_seq1 : tag_seq0;
        end
      end
    end
    return result;
  endfunction

  assign {parsed, fields_out} = patch(slot_conn, slot_tag, slot_parsed, slot_fields, slot_replace);

  logic        take;
  logic [38:0] last_next;
  assign take = advance && slot_valid && slot_sop && (slot_kind == KIND_WORD || slot_kind == KIND_COMMAND);
  assign last_next = take ? {parsed, fields_out} : patch(last_conn, last_tag, last_parsed, last_fields, last_replace);

  logic last_clk;
  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (take || fault_now),
    .test_enable (scan_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (take) begin
      last_conn <= slot_conn;
      last_tag <= slot_tag;
      last_replace <= replace;
    end
    last_parsed <= last_next[38];
    last_fields <= last_next[37:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (take) begin
      last_valid <= 1'b1;
    end
  end

endmodule
