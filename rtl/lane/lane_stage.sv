// Pipeline stage register

module lane_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         advance,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_command,
  input  logic [7:0]   in_conn,
  input  logic         in_tag,
  input  logic [5:0]   in_bytes,
  input  logic         in_length_fault,
  input  logic [255:0] in_data,

  output logic         valid,
  output logic [1:0]   kind,
  output logic         sop,
  output logic         eop,
  output logic         command,
  output logic [7:0]   conn,
  output logic         tag,
  output logic [5:0]   bytes,
  output logic         length_fault,
  output logic [255:0] data
);

  logic stage_clk;
  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    kind <= in_kind;
    sop <= in_sop;
    eop <= in_eop;
    command <= in_command;
    conn <= in_conn;
    tag <= in_tag;
    bytes <= in_bytes;
    length_fault <= in_length_fault;
    data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= in_valid;
    end
  end

endmodule
