// APB registers and command request

module apb_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // Byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         core_running,
  output logic         request,
  input  logic         acknowledge,
  output logic [47:0]  command,
  input  logic [1:0]   result_code,
  input  logic [255:0] result_entry
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd3;
  localparam logic [1:0] RESULT_DONE = 2'd1;
  localparam logic [1:0] RESULT_TIMEOUT = 2'd2;
  localparam logic [1:0] RESULT_DROPPED = 2'd3;

  logic         core_running_sync;
  logic         core_reset;
  logic         acknowledge_sync;
  logic         access;
  logic         at_cmd;
  logic         at_seq;
  logic         at_status;
  logic         at_entry;
  logic         write_refused;
  logic         read_refused;
  logic         refused;
  logic [31:0]  entry_word;
  logic [31:0]  read_value;
  logic         write_cmd;
  logic         write_seq;
  logic         finish;
  logic         take_entry;
  logic         busy;
  logic         finished;
  logic [1:0]   result;
  logic         done;
  logic         timeout;
  logic         dropped;
  logic [15:0]  cmd_register;
  logic [31:0]  seq_register;
  logic [255:0] entry;
  logic         cmd_clk;
  logic         seq_clk;
  logic         command_clk;
  logic         entry_clk;
  logic         ready;

  // Synchronizers from the core domain
  // Neither is reset by the APB reset. Right after that reset they must show
  // the core side as it is, or a new request could meet a stale acknowledge.
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in ({acknowledge, core_running}),
    .sync_out ({acknowledge_sync, core_running_sync})
  );

  assign core_reset = !core_running_sync;

  // Address decode
  assign access = psel & penable;
  assign at_cmd = paddr[11:2] == 10'h000;
  assign at_seq = paddr[11:2] == 10'h001;
  assign at_status = paddr[11:2] == 10'h002;
  assign at_entry = paddr[11:5] == 7'h01;

  // Refusal and read data
  // Register both while the slave is selected and drive them in the access
  // phase. The 5 ns budgets on the bus inputs and outputs leave no time for a
  // path through.
  assign write_refused = !(at_cmd | at_seq) | (at_cmd & (busy | core_reset | pwdata[1:0] == OP_NONE));
  assign read_refused = !(at_cmd | at_seq | at_status | at_entry);
  assign refused = pwrite ? write_refused : read_refused;
  assign entry_word = entry[32 * paddr[4:2] +: 32];

  // Ready one cycle after the slave is selected out of reset
  // An access that starts during the reset waits until the registers above
  // have been evaluated, so it is neither refused nor lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= psel & !(access & ready);
    end
  end

  // Drop ready while the synchronized reset is asserted. An access that began
  // just before the reset reached the registers must not complete into it.
  assign pready = ready & rst_n;

  always_comb begin
    read_value = '0;
    if (at_cmd) begin
      read_value = {16'd0, cmd_register};
    end
    if (at_seq) begin
      read_value = seq_register;
    end
    if (at_status) begin
      read_value = {27'd0, core_reset, dropped, timeout, done, busy};
    end
    if (at_entry) begin
      read_value = entry_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      prdata <= (psel & !pwrite) ? read_value : '0;
      pslverr <= psel & refused;
    end
  end

  // Writes as the access completes, unless refused
  assign write_cmd = access & pready & pwrite & !pslverr & at_cmd;
  assign write_seq = access & pready & pwrite & !pslverr & at_seq;

  clock_gate u_gate_cmd (
    .clk         (clk),
    .enable      (write_cmd | !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (cmd_clk)
  );

  clock_gate u_gate_seq (
    .clk         (clk),
    .enable      (write_seq | !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (!rst_n) begin
      cmd_register <= '0;
    end else begin
      cmd_register <= pwdata[15:0];
    end
  end

  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      seq_register <= '0;
    end else begin
      seq_register <= pwdata;
    end
  end

  // Staged command words
  // Keep them out of the APB reset. The core side may still be copying them
  // when that reset drops the request.
  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (write_cmd),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= {seq_register, pwdata[15:0]};
  end

  // Handshake and status
  // Take result_code into one flop per bit and decode the flags from them.
  // After a short core reset the code can change from an earlier result to
  // DROPPED while the synchronized acknowledge stays high. Only one bit then
  // changes, so either code is read and exactly one flag is set.
  assign finish = request & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      finished <= 1'b0;
      result <= '0;
    end else begin
      finished <= finish;
      if (write_cmd) begin
        busy <= 1'b1;
        result <= '0;
      end
      if (busy && !request && !acknowledge_sync) begin
        request <= 1'b1;
      end
      if (finish) begin
        busy <= 1'b0;
        request <= 1'b0;
        result <= result_code;
      end
    end
  end

  assign done = result == RESULT_DONE;
  assign timeout = result == RESULT_TIMEOUT;
  assign dropped = result == RESULT_DROPPED;

  // Entry from the last entry read
  // Load it a cycle after finish from the stored result, so that the flags and
  // the entry agree. result_entry changes only for a later command, whose CMD
  // write completes two cycles after finish at the earliest.
  assign take_entry = finished & result == RESULT_DONE & command[1:0] == OP_READ;

  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (take_entry),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= result_entry;
  end

endmodule
