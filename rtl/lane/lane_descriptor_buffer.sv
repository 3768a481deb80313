// Descriptor buffer

module lane_descriptor_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         push0,
  input  logic [463:0] push0_data,
  input  logic         push1,
  input  logic [463:0] push1_data,
  output logic [2:0]   count,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [511:0] desc_data
);

  localparam int DEPTH = 4;

  logic [463:0] entry [DEPTH];
  logic         pop;
  logic [2:0]   remaining;
  logic [2:0]   count_next;

  assign pop = desc_valid && desc_ready;
  assign remaining = count - 3'(pop);
  assign count_next = remaining + 3'(push0) + 3'(push1);

  // Shift down on a pop, fill above the remaining entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         fill0;
    logic         fill1;
    logic         shift;
    logic         entry_clk;
    logic [463:0] value;

    assign fill0 = push0 && remaining == 3'(i);
    assign fill1 = push1 && remaining + 3'd1 == 3'(i);
    if (i < DEPTH - 1) begin : g_shift
      assign shift = pop && 3'(i) < remaining;
    end else begin : g_top
      assign shift = 1'b0;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill0 || fill1 || shift),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill0) begin
        value <= push0_data;
      end else if (fill1) begin
        value <= push1_data;
      end else begin
        value <= entry[(i + 1) % DEPTH];
      end
    end

    assign entry[i] = value;
  end

  // Valid drops for one cycle after every transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      desc_valid <= 1'b0;
    end else begin
      count <= count_next;
      desc_valid <= count_next != 3'd0 && !pop;
    end
  end

  // The stall in the lane keeps the pushes within the depth
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 3'(DEPTH));
    end
  end

  // Descriptor layout, lane bits left at 0
  assign desc_data = {entry[0][463:80], 38'd0, entry[0][79:74], entry[0][73:42], entry[0][87:80], entry[0][41:40],
                      entry[0][39:8], 2'b00, entry[0][7:0]};

endmodule
