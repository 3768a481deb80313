// Connection state read and write-back

module lane_state_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // Read at the first cycle of a segment in L1
  input  logic         read,
  input  logic [7:0]   read_conn,
  input  logic         read_tag,

  // Segments that own an entry register, from L1 to L4
  input  logic         owner_set,
  input  logic         owner_set_tag,
  input  logic [7:0]   owner_conn0,
  input  logic [7:0]   owner_conn1,
  input  logic         owner_clear,
  input  logic         owner_clear_tag,

  // Write-back at the end of a segment
  input  logic         write_back,
  input  logic [7:0]   write_conn,
  input  logic [255:0] write_entry,

  output logic [255:0] entry0,
  output logic [255:0] entry1,
  output logic [255:0] buffer_entry
);

  logic         buffer_valid;
  logic [7:0]   buffer_conn;
  logic         buffer_write;
  logic         macro_enable;
  logic [7:0]   macro_address;
  logic [255:0] read_data;

  logic         read_late;
  logic         read_late_tag;
  logic         read_from_buffer;
  logic [1:0]   owner;
  logic [7:0]   owner_conn [2];
  logic [1:0]   snooped;
  logic [1:0]   snoop;
  logic [1:0]   capture;

  assign owner_conn[0] = owner_conn0;
  assign owner_conn[1] = owner_conn1;

  // Give a read the macro port, the buffer writes in the next free cycle
  assign buffer_write = buffer_valid && !read;
  assign macro_enable = read || buffer_write;
  assign macro_address = read ? read_conn : buffer_conn;

  state_ram u_west (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (buffer_write),
    .address    (macro_address),
    .write_data (buffer_entry[127:0]),
    .read_data  (read_data[127:0])
  );

  state_ram u_east (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (buffer_write),
    .address    (macro_address),
    .write_data (buffer_entry[255:128]),
    .read_data  (read_data[255:128])
  );

  // Write buffer
  logic buffer_clk;
  clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (write_back),
    .test_enable (scan_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_conn <= write_conn;
    buffer_entry <= write_entry;
  end

  // Take a write-back into every entry register whose segment is behind it
  for (genvar t = 0; t < 2; t++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry;

    assign snoop[t] = write_back && owner[t] && owner_conn[t] == write_conn;
    assign capture[t] = read_late && read_late_tag == 1'(t) && !snooped[t];

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (snoop[t] || capture[t]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    // The macro output is valid only in the cycle after the read, so take it
    // then even when the lane is stalled
    always_ff @(posedge entry_clk) begin
      if (snoop[t]) begin
        entry <= write_entry;
      end else if (read_from_buffer) begin
        entry <= buffer_entry;
      end else begin
        entry <= read_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner[t] <= 1'b0;
        snooped[t] <= 1'b0;
      end else begin
        if (owner_set && owner_set_tag == 1'(t)) begin
          owner[t] <= 1'b1;
        end else if (owner_clear && owner_clear_tag == 1'(t)) begin
          owner[t] <= 1'b0;
        end
        if (read && read_tag == 1'(t)) begin
          snooped[t] <= 1'b0;
        end else if (snoop[t]) begin
          snooped[t] <= 1'b1;
        end
      end
    end

  end

  assign entry0 = g_entry[0].entry;
  assign entry1 = g_entry[1].entry;

  // Read pipeline and buffer compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      read_late <= 1'b0;
    end else begin
      if (write_back) begin
        buffer_valid <= 1'b1;
      end else if (buffer_write) begin
        buffer_valid <= 1'b0;
      end
      read_late <= read;
    end
  end

  // A write-back in the read cycle reaches neither the macro nor the snoop in
  // time, so take the entry from the buffer that it loads
  always_ff @(posedge clk) begin
    read_late_tag <= read_tag;
    if (write_back) begin
      read_from_buffer <= write_conn == read_conn;
    end else begin
      read_from_buffer <= buffer_valid && buffer_conn == read_conn;
    end
  end

endmodule
