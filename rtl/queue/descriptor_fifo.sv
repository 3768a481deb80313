// Descriptor FIFO of one lane

module descriptor_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         write_slot,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  output logic         head_valid,
  output logic [471:0] head_data,
  input  logic         pop
);

  localparam int DEPTH = 64;

  logic [6:0]   count;
  logic [6:0]   stored;
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic         write;
  logic         read;
  logic         ram_enable;
  logic [5:0]   ram_address;
  // Bits 9:8 and 127:90 of the macros are written and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [471:0] read_fields;
  logic         reading;
  logic [1:0]   prefetched;
  logic         fill_index;
  logic         head_index;
  logic         entry0_clk;
  logic         entry1_clk;
  logic [471:0] entry0;
  logic [471:0] entry1;

  // Slot use
  // The lane's ready is high only in write slots and reads use the other
  // slots, so one single-ported macro pair serves both sides at full rate.
  assign write = in_valid & in_ready;
  assign read = !write_slot && stored != 0 && ({1'b0, prefetched} + {2'b0, reading}) < 3'd2;

  // Macro pair, low and high halves of the descriptor
  assign ram_enable = write | read;
  assign ram_address = write_slot ? write_address : read_address;

  fifo_ram u_ram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_slot),
    .address    (ram_address),
    .write_data (in_data[255:0]),
    .read_data  (read_data[255:0])
  );

  fifo_ram u_ram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_slot),
    .address    (ram_address),
    .write_data (in_data[511:256]),
    .read_data  (read_data[511:256])
  );

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      stored <= '0;
      write_address <= '0;
      read_address <= '0;
      reading <= 1'b0;
      prefetched <= '0;
      fill_index <= 1'b0;
      head_index <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count + 7'(write) - 7'(pop);
      stored <= stored + 7'(write) - 7'(read);
      write_address <= write_address + 6'(write);
      read_address <= read_address + 6'(read);
      reading <= read;
      prefetched <= prefetched + 2'(reading) - 2'(pop);
      fill_index <= fill_index ^ reading;
      head_index <= head_index ^ pop;
      in_ready <= !write_slot && !(count == 7'(DEPTH) && !pop);
    end
  end

  // Prefetch entries
  // Capture the macro output in the cycle after the read, the only cycle in
  // which it is valid.
  assign read_fields = {read_data[511:128], read_data[89:10], read_data[7:0]};

  clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (reading & !fill_index),
    .test_enable (scan_enable),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (reading & fill_index),
    .test_enable (scan_enable),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= read_fields;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= read_fields;
  end

  // Head
  assign head_valid = prefetched != 0;
  assign head_data = head_index ? entry1 : entry0;

endmodule
