// Command dispatch to the lanes

module command_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         request,
  output logic         acknowledge,
  input  logic [47:0]  command,
  output logic [1:0]   result_code,
  output logic [255:0] result_entry,

  output logic [3:0]   cmd_valid,
  output logic [3:0]   offered,
  input  logic [3:0]   cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [7:0]   cmd_conn,
  output logic [31:0]  cmd_seq,
  output logic [1:0]   cmd_protocol,
  output logic [1:0]   cmd_options,
  input  logic [3:0]   rsp_valid,
  input  logic [255:0] rsp_entry [4]
);

  localparam logic [1:0] OP_READ = 2'd3;
  localparam logic [1:0] RESULT_DONE = 2'd1;
  localparam logic [1:0] RESULT_TIMEOUT = 2'd2;
  localparam logic [1:0] RESULT_DROPPED = 2'd3;
  localparam int TIMEOUT_CYCLES = 1024;

  typedef enum logic [2:0] {
    START,
    IDLE,
    OFFER,
    WAIT,
    DISCARD,
    ANSWER
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       copy;
  logic [1:0] lane;
  logic [9:0] timer;
  logic       taken;
  logic       response;
  logic       take_entry;
  logic       command_clk;
  logic       entry_clk;

  // Request synchronizer
  // Not reset by the core reset, so that the first cycle after that reset
  // already tells a request left raised from a new one.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Copy the staged words as the request arrives
  assign copy = state == IDLE && request_sync;

  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= command[1:0];
    lane <= command[3:2];
    cmd_conn <= command[11:4];
    cmd_protocol <= command[13:12];
    cmd_options <= command[15:14];
    cmd_seq <= command[47:16];
  end

  // Lane handshake
  assign taken = |(cmd_valid & cmd_ready);

  // Tell the receive slice a cycle ahead which lane will be offered a command
  always_comb begin
    offered = '0;
    if (rst_n && state == IDLE && request_sync) begin
      offered = 4'b0001 << command[3:2];
    end
    if (rst_n && state == OFFER && !taken && request_sync && timer != 10'(TIMEOUT_CYCLES - 1)) begin
      offered = cmd_valid;
    end
  end
  assign response = rsp_valid[lane];

  // Handshake state
  // result_code stays out of the core reset. The APB side can still hold an
  // acknowledge from before the reset and reads the code at finish.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      cmd_valid <= '0;
      timer <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        START: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            result_code <= RESULT_DROPPED;
            state <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            cmd_valid <= 4'b0001 << command[3:2];
            timer <= '0;
            state <= OFFER;
          end
        end

        OFFER: begin
          if (taken && request_sync) begin
            cmd_valid <= '0;
            state <= WAIT;
          end else if (taken) begin
            cmd_valid <= '0;
            state <= DISCARD;
          end else if (!request_sync) begin
            cmd_valid <= '0;
            state <= IDLE;
          end else if (timer == 10'(TIMEOUT_CYCLES - 1)) begin
            cmd_valid <= '0;
            acknowledge <= 1'b1;
            result_code <= RESULT_TIMEOUT;
            state <= ANSWER;
          end else begin
            timer <= timer + 10'd1;
          end
        end

        WAIT: begin
          if (response && request_sync) begin
            acknowledge <= 1'b1;
            result_code <= RESULT_DONE;
            state <= ANSWER;
          end else if (response) begin
            state <= IDLE;
          end else if (!request_sync) begin
            state <= DISCARD;
          end
        end

        DISCARD: begin
          if (response) begin
            state <= IDLE;
          end
        end

        ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Entry returned by an entry read
  assign take_entry = state == WAIT && response && request_sync && cmd_op == OP_READ;

  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (take_entry),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    result_entry <= rsp_entry[lane];
  end

endmodule
