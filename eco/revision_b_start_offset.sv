// Revision B locator start offset

// The lane's next_start and capture_start data nets arrive late, so the
// offset is added to their five low bits and carried into the upper bits by
// a parallel increment, which puts few levels behind those nets.
module revision_b_start_offset (
  input  logic        load,
  input  logic        load_clear,
  input  logic [4:0]  load_offset,
  input  logic [31:0] next_start_d,
  input  logic [6:0]  capture_start_d,
  output logic [31:0] next_start_new,
  output logic [6:0]  capture_start_new
);

  // Gate the offset to a loaded word
  logic [4:0] offset;
  assign offset = (load && !load_clear) ? load_offset : 5'd0;

  // Add the low bits
  logic [5:0] start_low;
  logic [5:0] capture_low;
  assign start_low = {1'b0, next_start_d[4:0]} + {1'b0, offset};
  assign capture_low = {1'b0, capture_start_d[4:0]} + {1'b0, offset};

  // Find the runs of ones above bit 4 by a Sklansky prefix. Written as a
  // chain or as separate reductions, the mapper folded its shared terms into
  // a chain of 22 gates.
  logic [26:0] ones [6];
  logic [26:0] start_ones;
  assign ones[0] = {next_start_d[30:5], 1'b1};
  for (genvar level = 1; level < 6; level++) begin : g_level
    for (genvar i = 0; i < 27; i++) begin : g_bit
      if ((i / 2 ** (level - 1)) % 2 == 1) begin : g_join
        assign ones[level][i] = ones[level - 1][i] && ones[level - 1][(i / 2 ** (level - 1)) * 2 ** (level - 1) - 1];
      end else begin : g_pass
        assign ones[level][i] = ones[level - 1][i];
      end
    end
  end
  assign start_ones = ones[5];

  // Carry into the upper bits
  assign next_start_new[4:0] = start_low[4:0];
  assign next_start_new[31:5] = next_start_d[31:5] ^ ({27{start_low[5]}} & start_ones);
  assign capture_start_new[4:0] = capture_low[4:0];
  assign capture_start_new[5] = capture_start_d[5] ^ capture_low[5];
  assign capture_start_new[6] = capture_start_d[6] ^ (capture_low[5] && capture_start_d[5]);

endmodule
