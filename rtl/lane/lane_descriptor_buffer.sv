// Descriptor buffer

module lane_descriptor_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         push0,
  input  logic [463:0] push0_data,
  input  logic         push1,
  input  logic [463:0] push1_data,
  output logic [1:0]   count,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [511:0] desc_data
);

  logic [463:0] head;
  logic [463:0] second;
  logic         pop;
  logic [1:0]   remaining;
  logic [1:0]   pushed;
  logic [1:0]   count_next;
  logic         head_enable;
  logic         second_enable;

  assign pop = desc_valid && desc_ready;
  assign remaining = count - 2'(pop);
  assign pushed = 2'(push0) + 2'(push1);
  assign count_next = remaining + pushed;

  // Shift down on a pop, fill from the pushes
  assign head_enable = pop || (count == 2'd0 && push0);
  assign second_enable = push0 || pop;

  logic head_clk;
  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (remaining != 2'd0) begin
      head <= second;
    end else begin
      head <= push0_data;
    end
  end

  logic second_clk;
  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (remaining != 2'd0) begin
      second <= push0_data;
    end else begin
      second <= push1_data;
    end
  end

  // Valid drops for one cycle after every transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      desc_valid <= 1'b0;
    end else begin
      count <= count_next;
      desc_valid <= count_next != 2'd0 && !pop;
    end
  end

  // Descriptor layout, lane bits left at 0
  assign desc_data = {head[463:80], 38'd0, head[79:74], head[73:42], head[87:80], head[41:40], head[39:8], 2'b00,
                      head[7:0]};

endmodule
