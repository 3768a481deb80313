// Four-way round-robin arbiter

module round_robin_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       enable,
  output logic [3:0] grant
);

  logic [1:0] first;
  logic [1:0] candidate;
  logic [1:0] winner;
  logic       found;

  // Search from the lane after the last grant
  always_comb begin
    winner = first;
    found = 1'b0;
    for (int step = 0; step < 4; step++) begin
      candidate = first + 2'(step);
      if (!found && request[candidate]) begin
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[winner] = enable & found;
  end

  // Rotate priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (enable && found) begin
      first <= winner + 2'd1;
    end
  end

endmodule
