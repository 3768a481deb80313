// Revision B locator start offset

// The lane's next_start and capture_start data nets arrive late, behind the
// advance that selects among their sources. A loaded word takes its value
// from early registers alone, so the offset is added to that value, rebuilt
// here from the registers, and only a select or a flip stands behind the
// late nets.
module revision_b_start_offset (
  input  logic        load,
  input  logic        load_clear,
  input  logic [4:0]  load_offset,
  input  logic        keep,
  input  logic        tag4,
  input  logic [30:0] next_start_q,
  input  logic [6:0]  capture_start_q,
  input  logic [30:0] bytes_left0,
  input  logic [30:0] bytes_left1,
  input  logic [5:0]  header_seen0,
  input  logic [5:0]  header_seen1,
  input  logic [31:0] next_start_d,
  input  logic [6:0]  capture_start_d,
  output logic [31:0] next_start_new,
  output logic [6:0]  capture_start_new
);

  // Rebuild the loaded value
  logic [30:0] start_value;
  logic [5:0]  header_seen;
  logic [6:0]  capture_value;
  assign start_value = keep ? next_start_q : tag4 ? bytes_left1 : bytes_left0;
  assign header_seen = tag4 ? header_seen1 : header_seen0;
  assign capture_value = keep ? capture_start_q : -{1'b0, header_seen};

  // Add the offset to the low bits
  logic [5:0] start_low;
  logic [6:0] capture_sum;
  assign start_low = {1'b0, start_value[4:0]} + {1'b0, load_offset};
  assign capture_sum = capture_value + 7'(load_offset);

  // Find the runs of ones above bit 4 by a Sklansky prefix
  logic [26:0] ones [6];
  assign ones[0] = {start_value[30:5], 1'b1};
  for (genvar level = 1; level < 6; level++) begin : g_level
    for (genvar i = 0; i < 27; i++) begin : g_bit
      if ((i / 2 ** (level - 1)) % 2 == 1) begin : g_join
        assign ones[level][i] = ones[level - 1][i] && ones[level - 1][(i / 2 ** (level - 1)) * 2 ** (level - 1) - 1];
      end else begin : g_pass
        assign ones[level][i] = ones[level - 1][i];
      end
    end
  end

  // Take the low sums for a loaded word, and flip the upper bits that its
  // carry reaches. A loaded word's data net equals the rebuilt value, so
  // the upper bits keep the late net behind one gate.
  logic take_sum;
  logic [26:0] flip;
  assign take_sum = load && !load_clear;
  assign flip = {27{take_sum && start_low[5]}} & ones[5];
  assign next_start_new[4:0] = take_sum ? start_low[4:0] : next_start_d[4:0];
  assign next_start_new[31:5] = next_start_d[31:5] ^ flip;
  assign capture_start_new = take_sum ? capture_sum : capture_start_d;

endmodule
