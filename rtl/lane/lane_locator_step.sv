// Record locator step

module lane_locator_step (
  input  logic        active,
  input  logic        allow_pre,
  input  logic [1:0]  protocol,
  input  logic [5:0]  word_bytes,
  input  logic [31:0] next_start,
  input  logic        length_pending,
  input  logic        capture_active,
  input  logic [6:0]  capture_start,
  input  logic [31:0] capture_length,
  input  logic [5:0]  capture_target,

  output logic        resolving,
  output logic [6:0]  position,
  output logic [7:0]  offset,
  input  logic [31:0] record_length,
  input  logic [32:0] record_end,
  input  logic        framing_error,
  input  logic [5:0]  header_target,

  output logic [32:0] end_offset,
  output logic [4:0]  next_position,
  output logic        length_pending_out,
  output logic        capture_active_out,
  output logic [6:0]  capture_start_out,
  output logic [31:0] capture_length_out,
  output logic [5:0]  capture_target_out,
  output logic        more_starts,
  output logic        fault_now,
  output logic [31:0] mark,

  output logic        pre_valid,
  output logic [6:0]  pre_start,
  output logic [5:0]  pre_count,
  output logic [31:0] pre_length,
  output logic        post_valid,
  output logic [6:0]  post_start,
  output logic [5:0]  post_count,
  output logic [31:0] post_length
);

  localparam logic [1:0] PROTOCOL_TLS = 2'd3;

  logic signed [7:0] bytes_signed;
  logic signed [7:0] capture_end;
  logic              start_here;
  logic signed [7:0] field_end;
  logic              field_complete;
  logic              resolved;
  logic signed [7:0] header_end;

  assign bytes_signed = $signed({2'b00, word_bytes});

  // Complete the header already being captured
  assign capture_end = $signed({capture_start[6], capture_start}) + $signed({2'b00, capture_target});
  assign pre_valid = allow_pre && active && capture_active && !length_pending && capture_end <= bytes_signed;
  assign pre_start = capture_start;
  assign pre_count = capture_target;
  assign pre_length = capture_length;

  // Pick the record to resolve
  assign start_here = !length_pending && next_start[31:6] == 26'd0 && next_start[5:0] < word_bytes;
  assign resolving = active && (length_pending || start_here);
  assign position = length_pending ? capture_start : {2'b00, next_start[4:0]};
  assign offset = {position[6], position} - {2'b00, word_bytes};

  // Check that the length field lies in this word
  assign field_end = $signed({position[6], position}) + ((protocol == PROTOCOL_TLS) ? 8'sd5 : 8'sd8);
  assign field_complete = field_end <= bytes_signed;
  assign resolved = resolving && field_complete && !framing_error;
  assign fault_now = resolving && field_complete && framing_error;

  // Mark a new start unless its own length is a framing error
  always_comb begin
    mark = '0;
    if (active && start_here && !fault_now) begin
      mark[position[4:0]] = 1'b1;
    end
  end

  // Advance to the end of the resolved record
  assign header_end = $signed({position[6], position}) + $signed({2'b00, header_target});
  assign post_valid = resolved && header_end <= bytes_signed;
  assign post_start = position;
  assign post_count = header_target;
  assign post_length = record_length;

  always_comb begin
    end_offset = {1'b0, next_start} - 33'(word_bytes);
    length_pending_out = length_pending;
    capture_active_out = capture_active && !pre_valid;
    capture_start_out = capture_start;
    capture_length_out = capture_length;
    capture_target_out = capture_target;
    if (resolving && !fault_now) begin
      capture_start_out = position;
      length_pending_out = !field_complete;
      capture_active_out = !post_valid;
      if (field_complete) begin
        end_offset = record_end;
        capture_length_out = record_length;
        capture_target_out = header_target;
      end
    end
  end

  // A negative end offset leaves another start in this word
  assign more_starts = resolved && record_end[32];
  assign next_position = record_end[4:0] + word_bytes[4:0];

endmodule
