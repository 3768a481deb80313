// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Sample the raw reset like data. Scan flops have no asynchronous reset,
  // so assertion is synchronous too and needs a running clock.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Bypass in test so that the tester drives the reset directly
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
