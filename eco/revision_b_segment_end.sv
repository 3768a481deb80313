// Revision B segment end

// The sideband's sequence number and length arrive late, behind the tag's
// select, so their sum is a Sklansky adder on the low 16 bits and a
// parallel increment of the upper 16, which puts few levels behind them.
module revision_b_segment_end (
  input  logic [31:0] segment_seq,
  input  logic [15:0] segment_length,
  output logic [31:0] segment_end
);

  // Generate and propagate of the low bits
  logic [15:0] generate_bit [5];
  logic [15:0] propagate_bit [5];
  assign generate_bit[0] = segment_seq[15:0] & segment_length;
  assign propagate_bit[0] = segment_seq[15:0] ^ segment_length;

  // Combine the spans of each level
  for (genvar level = 1; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 16; i++) begin : g_bit
      if ((i / 2 ** (level - 1)) % 2 == 1) begin : g_join
        localparam int LOW = (i / 2 ** (level - 1)) * 2 ** (level - 1) - 1;
        assign generate_bit[level][i] = generate_bit[level - 1][i]
                                        || (propagate_bit[level - 1][i] && generate_bit[level - 1][LOW]);
        assign propagate_bit[level][i] = propagate_bit[level - 1][i] && propagate_bit[level - 1][LOW];
      end else begin : g_pass
        assign generate_bit[level][i] = generate_bit[level - 1][i];
        assign propagate_bit[level][i] = propagate_bit[level - 1][i];
      end
    end
  end

  // Sum the low bits
  logic [16:0] carry;
  assign carry = {generate_bit[4], 1'b0};
  assign segment_end[15:0] = propagate_bit[0] ^ carry[15:0];

  // Find the runs of ones in the upper bits
  logic [15:0] ones [5];
  assign ones[0] = {segment_seq[30:16], 1'b1};
  for (genvar level = 1; level < 5; level++) begin : g_ones_level
    for (genvar i = 0; i < 16; i++) begin : g_bit
      if ((i / 2 ** (level - 1)) % 2 == 1) begin : g_join
        assign ones[level][i] = ones[level - 1][i] && ones[level - 1][(i / 2 ** (level - 1)) * 2 ** (level - 1) - 1];
      end else begin : g_pass
        assign ones[level][i] = ones[level - 1][i];
      end
    end
  end

  // Carry into the upper bits
  assign segment_end[31:16] = segment_seq[31:16] ^ ({16{carry[16]}} & ones[4]);

endmodule
