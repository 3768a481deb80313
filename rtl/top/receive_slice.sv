// Receive port slice

module receive_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             command_offered,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_sop,
  input  logic             in_eop,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic segment_open;
  logic segment_open_next;
  logic hold;

  // Track whether a segment is open on the port, as the lane does. A word
  // with in_sop low and no segment open is discarded and opens none.
  assign segment_open_next = (in_valid & in_ready) ? !in_eop & (in_sop | segment_open) : segment_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
    end else begin
      segment_open <= segment_open_next;
    end
  end

  // Hold the port between segments while a command waits for its lane
  // The command then takes the port's slot, and the words behind it keep
  // their latency.
  assign hold = command_offered & !segment_open_next;

  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_eop),
    .in_hold     (hold),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

endmodule
