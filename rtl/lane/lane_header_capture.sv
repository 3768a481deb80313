// Header capture and descriptor build

module lane_header_capture (
  input  logic         clk,
  input  logic         scan_enable,

  // Saved header bytes of a segment entering L6
  input  logic         load,
  input  logic [175:0] load_saved,

  // Word in L6, processed once
  input  logic         fresh,
  input  logic [255:0] data,
  input  logic [7:0]   conn,
  input  logic [1:0]   protocol,
  input  logic [31:0]  word_seq,
  input  logic         event0_valid,
  input  logic [6:0]   event0_start,
  input  logic [5:0]   event0_count,
  input  logic [31:0]  event0_length,
  input  logic         event1_valid,
  input  logic [6:0]   event1_start,
  input  logic [5:0]   event1_count,
  input  logic [31:0]  event1_length,
  input  logic         capture_continues,
  input  logic [6:0]   capture_position,

  output logic         push0,
  output logic [463:0] push0_data,
  output logic         push1,
  output logic [463:0] push1_data,
  output logic [175:0] saved
);

  logic [7:0]   header [48];
  logic [255:0] rotated0;
  logic [255:0] rotated1;
  logic [255:0] rotated_capture;
  logic [5:0]   before0;
  logic [5:0]   before_capture;
  logic [383:0] header0;
  logic [383:0] header1;
  logic [383:0] header_next;
  logic [31:0]  start0;
  logic [31:0]  start1;

  lane_byte_rotate u_rotate0 (
    .data    (data),
    .amount  (event0_start[4:0]),
    .rotated (rotated0)
  );

  lane_byte_rotate u_rotate1 (
    .data    (data),
    .amount  (event1_start[4:0]),
    .rotated (rotated1)
  );

  lane_byte_rotate u_rotate_capture (
    .data    (data),
    .amount  (capture_position[4:0]),
    .rotated (rotated_capture)
  );

  // Header bytes already captured before this word
  assign before0 = event0_start[6] ? 6'(-event0_start) : 6'd0;
  assign before_capture = capture_position[6] ? 6'(-capture_position) : 6'd0;

  // Assemble the headers, zero past the count
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      if (6'(i) < before0) begin
        header0[8 * i +: 8] = header[i];
      end else if (6'(i) < event0_count) begin
        header0[8 * i +: 8] = rotated0[8 * (i % 32) +: 8];
      end else begin
        header0[8 * i +: 8] = 8'd0;
      end

      if (i < 32 && 6'(i) < event1_count) begin
        header1[8 * i +: 8] = rotated1[8 * (i % 32) +: 8];
      end else begin
        header1[8 * i +: 8] = 8'd0;
      end

      if (6'(i) < before_capture) begin
        header_next[8 * i +: 8] = header[i];
      end else begin
        header_next[8 * i +: 8] = rotated_capture[8 * (i % 32) +: 8];
      end
    end
  end

  // Record start sequence from the word's first byte
  assign start0 = word_seq + {{25{event0_start[6]}}, event0_start};
  assign start1 = word_seq + {{25{event1_start[6]}}, event1_start};

  assign push0 = fresh && event0_valid;
  assign push1 = fresh && event1_valid;
  assign push0_data = {header0, event0_count, event0_length, protocol, start0, conn};
  assign push1_data = {header1, event1_count, event1_length, protocol, start1, conn};

  // Capture register
  logic header_clk;
  clock_gate u_gate_header (
    .clk         (clk),
    .enable      (load || (fresh && capture_continues)),
    .test_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int i = 0; i < 48; i++) begin
      if (load) begin
        if (i < 22) begin
          header[i] <= load_saved[8 * i +: 8];
        end
      end else begin
        header[i] <= header_next[8 * i +: 8];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      saved[8 * i +: 8] = header[i];
    end
  end

endmodule
