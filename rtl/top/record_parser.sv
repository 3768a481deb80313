// Record parser top

module record_parser #(
  // Scan chains per level and clock domain, from the synthesized flop counts
  localparam int LANE_CHAINS = 23,
  localparam int QUEUE_CHAINS = 24,
  localparam int CORE_CHAINS = 23,
  localparam int APB_CHAINS = 2,
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + QUEUE_CHAINS + CORE_CHAINS + APB_CHAINS
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  input  logic                   rx0_valid,
  output logic                   rx0_ready,
  input  logic [255:0]           rx0_data,
  input  logic                   rx0_sop,
  input  logic                   rx0_eop,
  input  logic [7:0]             rx0_conn,
  input  logic [31:0]            rx0_seq,
  input  logic [15:0]            rx0_len,
  input  logic                   rx0_csum_ok,

  input  logic                   rx1_valid,
  output logic                   rx1_ready,
  input  logic [255:0]           rx1_data,
  input  logic                   rx1_sop,
  input  logic                   rx1_eop,
  input  logic [7:0]             rx1_conn,
  input  logic [31:0]            rx1_seq,
  input  logic [15:0]            rx1_len,
  input  logic                   rx1_csum_ok,

  input  logic                   rx2_valid,
  output logic                   rx2_ready,
  input  logic [255:0]           rx2_data,
  input  logic                   rx2_sop,
  input  logic                   rx2_eop,
  input  logic [7:0]             rx2_conn,
  input  logic [31:0]            rx2_seq,
  input  logic [15:0]            rx2_len,
  input  logic                   rx2_csum_ok,

  input  logic                   rx3_valid,
  output logic                   rx3_ready,
  input  logic [255:0]           rx3_data,
  input  logic                   rx3_sop,
  input  logic                   rx3_eop,
  input  logic [7:0]             rx3_conn,
  input  logic [31:0]            rx3_seq,
  input  logic [15:0]            rx3_len,
  input  logic                   rx3_csum_ok,

  output logic                   pay0_valid,
  input  logic                   pay0_ready,
  output logic [255:0]           pay0_data,
  output logic                   pay0_sop,
  output logic                   pay0_eop,
  output logic [5:0]             pay0_bytes,
  output logic [7:0]             pay0_conn,
  output logic                   pay0_parsed,
  output logic [4:0]             pay0_first_byte,
  output logic [31:0]            pay0_mark,

  output logic                   pay1_valid,
  input  logic                   pay1_ready,
  output logic [255:0]           pay1_data,
  output logic                   pay1_sop,
  output logic                   pay1_eop,
  output logic [5:0]             pay1_bytes,
  output logic [7:0]             pay1_conn,
  output logic                   pay1_parsed,
  output logic [4:0]             pay1_first_byte,
  output logic [31:0]            pay1_mark,

  output logic                   pay2_valid,
  input  logic                   pay2_ready,
  output logic [255:0]           pay2_data,
  output logic                   pay2_sop,
  output logic                   pay2_eop,
  output logic [5:0]             pay2_bytes,
  output logic [7:0]             pay2_conn,
  output logic                   pay2_parsed,
  output logic [4:0]             pay2_first_byte,
  output logic [31:0]            pay2_mark,

  output logic                   pay3_valid,
  input  logic                   pay3_ready,
  output logic [255:0]           pay3_data,
  output logic                   pay3_sop,
  output logic                   pay3_eop,
  output logic [5:0]             pay3_bytes,
  output logic [7:0]             pay3_conn,
  output logic                   pay3_parsed,
  output logic [4:0]             pay3_first_byte,
  output logic [31:0]            pay3_mark,

  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [511:0]           desc_data,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_enable,
  input  logic                   test_mode,
  // Bits of the top chains stay open until the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_SCAN_BASE = 4 * LANE_CHAINS;
  localparam int TOP_SCAN_BASE = QUEUE_SCAN_BASE + QUEUE_CHAINS;
  localparam int RX_WIDTH = 315;
  localparam int PAY_WIDTH = 310;
  // Payload flags parsed, eop and sop, cleared at reset
  localparam logic [PAY_WIDTH-1:0] PAY_RESET_BITS = {37'b0, 1'b1, 14'b0, 2'b11, 256'b0};
  localparam int DESC_WIDTH = 474;

  logic                 core_reset_n;
  logic                 apb_reset_n;

  logic [3:0]           lane_rx_valid;
  logic [3:0]           lane_rx_ready;
  logic [RX_WIDTH-1:0]  lane_rx_word [4];
  logic [255:0]         lane_rx_data [4];
  logic [3:0]           lane_rx_sop;
  logic [3:0]           lane_rx_eop;
  logic [7:0]           lane_rx_conn [4];
  logic [31:0]          lane_rx_seq [4];
  logic [15:0]          lane_rx_len [4];
  logic [3:0]           lane_rx_csum_ok;

  logic [3:0]           lane_pay_valid;
  logic [3:0]           lane_pay_ready;
  logic [255:0]         lane_pay_data [4];
  logic [3:0]           lane_pay_sop;
  logic [3:0]           lane_pay_eop;
  logic [5:0]           lane_pay_bytes [4];
  logic [7:0]           lane_pay_conn [4];
  logic [3:0]           lane_pay_parsed;
  logic [4:0]           lane_pay_first_byte [4];
  logic [31:0]          lane_pay_mark [4];

  logic [3:0]           lane_desc_valid;
  logic [3:0]           lane_desc_ready;
  logic [3:0]           lane_desc_last;
  logic [255:0]         lane_desc_data [4];
  logic                 merge_valid;
  logic                 merge_ready;
  // Reserved bits of the merged descriptor are 0 and not carried
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0]         merge_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DESC_WIDTH-1:0] desc_word;

  logic                 request;
  logic                 acknowledge;
  logic [47:0]          command;
  logic [1:0]           result_code;
  logic [255:0]         result_entry;
  logic [3:0]           cmd_valid;
  logic [3:0]           command_offered;
  logic [3:0]           cmd_ready;
  logic [1:0]           cmd_op;
  logic [7:0]           cmd_conn;
  logic [31:0]          cmd_seq;
  logic [1:0]           cmd_protocol;
  logic [1:0]           cmd_options;
  logic [3:0]           rsp_valid;
  logic [255:0]         rsp_entry [4];

  // Resets, one synchronizer per domain
  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_reset_n)
  );

  // Own chains, core then APB, are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

  // Receive slices, with the idle cycle after every eop
  receive_slice #(
    .WIDTH (RX_WIDTH)
  ) u_rx_slice0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (rx0_valid),
    .in_ready    (rx0_ready),
    .command_offered (command_offered[0]),
    .in_sop      (rx0_sop),
    .in_eop      (rx0_eop),
    .in_data     ({rx0_csum_ok, rx0_len, rx0_seq, rx0_conn, rx0_eop, rx0_sop, rx0_data}),
    .out_valid   (lane_rx_valid[0]),
    .out_ready   (lane_rx_ready[0]),
    .out_data    (lane_rx_word[0])
  );

  receive_slice #(
    .WIDTH (RX_WIDTH)
  ) u_rx_slice1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (rx1_valid),
    .in_ready    (rx1_ready),
    .command_offered (command_offered[1]),
    .in_sop      (rx1_sop),
    .in_eop      (rx1_eop),
    .in_data     ({rx1_csum_ok, rx1_len, rx1_seq, rx1_conn, rx1_eop, rx1_sop, rx1_data}),
    .out_valid   (lane_rx_valid[1]),
    .out_ready   (lane_rx_ready[1]),
    .out_data    (lane_rx_word[1])
  );

  receive_slice #(
    .WIDTH (RX_WIDTH)
  ) u_rx_slice2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (rx2_valid),
    .in_ready    (rx2_ready),
    .command_offered (command_offered[2]),
    .in_sop      (rx2_sop),
    .in_eop      (rx2_eop),
    .in_data     ({rx2_csum_ok, rx2_len, rx2_seq, rx2_conn, rx2_eop, rx2_sop, rx2_data}),
    .out_valid   (lane_rx_valid[2]),
    .out_ready   (lane_rx_ready[2]),
    .out_data    (lane_rx_word[2])
  );

  receive_slice #(
    .WIDTH (RX_WIDTH)
  ) u_rx_slice3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (rx3_valid),
    .in_ready    (rx3_ready),
    .command_offered (command_offered[3]),
    .in_sop      (rx3_sop),
    .in_eop      (rx3_eop),
    .in_data     ({rx3_csum_ok, rx3_len, rx3_seq, rx3_conn, rx3_eop, rx3_sop, rx3_data}),
    .out_valid   (lane_rx_valid[3]),
    .out_ready   (lane_rx_ready[3]),
    .out_data    (lane_rx_word[3])
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_fields
    assign {lane_rx_csum_ok[lane], lane_rx_len[lane], lane_rx_seq[lane], lane_rx_conn[lane], lane_rx_eop[lane], lane_rx_sop[lane], lane_rx_data[lane]} = lane_rx_word[lane];
  end

  // Lanes
  parser_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .rx_valid        (lane_rx_valid[0]),
    .rx_ready        (lane_rx_ready[0]),
    .rx_data         (lane_rx_data[0]),
    .rx_sop          (lane_rx_sop[0]),
    .rx_eop          (lane_rx_eop[0]),
    .rx_conn         (lane_rx_conn[0]),
    .rx_seq          (lane_rx_seq[0]),
    .rx_len          (lane_rx_len[0]),
    .rx_csum_ok      (lane_rx_csum_ok[0]),
    .pay_valid       (lane_pay_valid[0]),
    .pay_ready       (lane_pay_ready[0]),
    .pay_data        (lane_pay_data[0]),
    .pay_sop         (lane_pay_sop[0]),
    .pay_eop         (lane_pay_eop[0]),
    .pay_bytes       (lane_pay_bytes[0]),
    .pay_conn        (lane_pay_conn[0]),
    .pay_parsed      (lane_pay_parsed[0]),
    .pay_first_byte  (lane_pay_first_byte[0]),
    .pay_mark        (lane_pay_mark[0]),
    .desc_valid      (lane_desc_valid[0]),
    .desc_ready      (lane_desc_ready[0]),
    .desc_last       (lane_desc_last[0]),
    .desc_data       (lane_desc_data[0]),
    .cmd_valid       (cmd_valid[0]),
    .cmd_ready       (cmd_ready[0]),
    .cmd_op          (cmd_op),
    .cmd_conn        (cmd_conn),
    .cmd_seq         (cmd_seq),
    .cmd_protocol    (cmd_protocol),
    .cmd_options     (cmd_options),
    .rsp_valid       (rsp_valid[0]),
    .rsp_entry       (rsp_entry[0]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[0 * LANE_CHAINS +: LANE_CHAINS])
  );

  parser_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .rx_valid        (lane_rx_valid[1]),
    .rx_ready        (lane_rx_ready[1]),
    .rx_data         (lane_rx_data[1]),
    .rx_sop          (lane_rx_sop[1]),
    .rx_eop          (lane_rx_eop[1]),
    .rx_conn         (lane_rx_conn[1]),
    .rx_seq          (lane_rx_seq[1]),
    .rx_len          (lane_rx_len[1]),
    .rx_csum_ok      (lane_rx_csum_ok[1]),
    .pay_valid       (lane_pay_valid[1]),
    .pay_ready       (lane_pay_ready[1]),
    .pay_data        (lane_pay_data[1]),
    .pay_sop         (lane_pay_sop[1]),
    .pay_eop         (lane_pay_eop[1]),
    .pay_bytes       (lane_pay_bytes[1]),
    .pay_conn        (lane_pay_conn[1]),
    .pay_parsed      (lane_pay_parsed[1]),
    .pay_first_byte  (lane_pay_first_byte[1]),
    .pay_mark        (lane_pay_mark[1]),
    .desc_valid      (lane_desc_valid[1]),
    .desc_ready      (lane_desc_ready[1]),
    .desc_last       (lane_desc_last[1]),
    .desc_data       (lane_desc_data[1]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_ready       (cmd_ready[1]),
    .cmd_op          (cmd_op),
    .cmd_conn        (cmd_conn),
    .cmd_seq         (cmd_seq),
    .cmd_protocol    (cmd_protocol),
    .cmd_options     (cmd_options),
    .rsp_valid       (rsp_valid[1]),
    .rsp_entry       (rsp_entry[1]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[1 * LANE_CHAINS +: LANE_CHAINS])
  );

  parser_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .rx_valid        (lane_rx_valid[2]),
    .rx_ready        (lane_rx_ready[2]),
    .rx_data         (lane_rx_data[2]),
    .rx_sop          (lane_rx_sop[2]),
    .rx_eop          (lane_rx_eop[2]),
    .rx_conn         (lane_rx_conn[2]),
    .rx_seq          (lane_rx_seq[2]),
    .rx_len          (lane_rx_len[2]),
    .rx_csum_ok      (lane_rx_csum_ok[2]),
    .pay_valid       (lane_pay_valid[2]),
    .pay_ready       (lane_pay_ready[2]),
    .pay_data        (lane_pay_data[2]),
    .pay_sop         (lane_pay_sop[2]),
    .pay_eop         (lane_pay_eop[2]),
    .pay_bytes       (lane_pay_bytes[2]),
    .pay_conn        (lane_pay_conn[2]),
    .pay_parsed      (lane_pay_parsed[2]),
    .pay_first_byte  (lane_pay_first_byte[2]),
    .pay_mark        (lane_pay_mark[2]),
    .desc_valid      (lane_desc_valid[2]),
    .desc_ready      (lane_desc_ready[2]),
    .desc_last       (lane_desc_last[2]),
    .desc_data       (lane_desc_data[2]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_ready       (cmd_ready[2]),
    .cmd_op          (cmd_op),
    .cmd_conn        (cmd_conn),
    .cmd_seq         (cmd_seq),
    .cmd_protocol    (cmd_protocol),
    .cmd_options     (cmd_options),
    .rsp_valid       (rsp_valid[2]),
    .rsp_entry       (rsp_entry[2]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[2 * LANE_CHAINS +: LANE_CHAINS])
  );

  parser_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .rx_valid        (lane_rx_valid[3]),
    .rx_ready        (lane_rx_ready[3]),
    .rx_data         (lane_rx_data[3]),
    .rx_sop          (lane_rx_sop[3]),
    .rx_eop          (lane_rx_eop[3]),
    .rx_conn         (lane_rx_conn[3]),
    .rx_seq          (lane_rx_seq[3]),
    .rx_len          (lane_rx_len[3]),
    .rx_csum_ok      (lane_rx_csum_ok[3]),
    .pay_valid       (lane_pay_valid[3]),
    .pay_ready       (lane_pay_ready[3]),
    .pay_data        (lane_pay_data[3]),
    .pay_sop         (lane_pay_sop[3]),
    .pay_eop         (lane_pay_eop[3]),
    .pay_bytes       (lane_pay_bytes[3]),
    .pay_conn        (lane_pay_conn[3]),
    .pay_parsed      (lane_pay_parsed[3]),
    .pay_first_byte  (lane_pay_first_byte[3]),
    .pay_mark        (lane_pay_mark[3]),
    .desc_valid      (lane_desc_valid[3]),
    .desc_ready      (lane_desc_ready[3]),
    .desc_last       (lane_desc_last[3]),
    .desc_data       (lane_desc_data[3]),
    .cmd_valid       (cmd_valid[3]),
    .cmd_ready       (cmd_ready[3]),
    .cmd_op          (cmd_op),
    .cmd_conn        (cmd_conn),
    .cmd_seq         (cmd_seq),
    .cmd_protocol    (cmd_protocol),
    .cmd_options     (cmd_options),
    .rsp_valid       (rsp_valid[3]),
    .rsp_entry       (rsp_entry[3]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out        (scan_out[3 * LANE_CHAINS +: LANE_CHAINS])
  );

  // Payload slices
  skid_buffer #(
    .WIDTH      (PAY_WIDTH),
    .RESET_BITS (PAY_RESET_BITS)
  ) u_pay_slice0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (lane_pay_valid[0]),
    .in_ready    (lane_pay_ready[0]),
    .in_last     (1'b0),
    .in_hold     (1'b0),
    .in_data     ({lane_pay_mark[0], lane_pay_first_byte[0], lane_pay_parsed[0], lane_pay_conn[0], lane_pay_bytes[0], lane_pay_eop[0], lane_pay_sop[0], lane_pay_data[0]}),
    .out_valid   (pay0_valid),
    .out_ready   (pay0_ready),
    .out_data    ({pay0_mark, pay0_first_byte, pay0_parsed, pay0_conn, pay0_bytes, pay0_eop, pay0_sop, pay0_data})
  );

  skid_buffer #(
    .WIDTH      (PAY_WIDTH),
    .RESET_BITS (PAY_RESET_BITS)
  ) u_pay_slice1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (lane_pay_valid[1]),
    .in_ready    (lane_pay_ready[1]),
    .in_last     (1'b0),
    .in_hold     (1'b0),
    .in_data     ({lane_pay_mark[1], lane_pay_first_byte[1], lane_pay_parsed[1], lane_pay_conn[1], lane_pay_bytes[1], lane_pay_eop[1], lane_pay_sop[1], lane_pay_data[1]}),
    .out_valid   (pay1_valid),
    .out_ready   (pay1_ready),
    .out_data    ({pay1_mark, pay1_first_byte, pay1_parsed, pay1_conn, pay1_bytes, pay1_eop, pay1_sop, pay1_data})
  );

  skid_buffer #(
    .WIDTH      (PAY_WIDTH),
    .RESET_BITS (PAY_RESET_BITS)
  ) u_pay_slice2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (lane_pay_valid[2]),
    .in_ready    (lane_pay_ready[2]),
    .in_last     (1'b0),
    .in_hold     (1'b0),
    .in_data     ({lane_pay_mark[2], lane_pay_first_byte[2], lane_pay_parsed[2], lane_pay_conn[2], lane_pay_bytes[2], lane_pay_eop[2], lane_pay_sop[2], lane_pay_data[2]}),
    .out_valid   (pay2_valid),
    .out_ready   (pay2_ready),
    .out_data    ({pay2_mark, pay2_first_byte, pay2_parsed, pay2_conn, pay2_bytes, pay2_eop, pay2_sop, pay2_data})
  );

  skid_buffer #(
    .WIDTH      (PAY_WIDTH),
    .RESET_BITS (PAY_RESET_BITS)
  ) u_pay_slice3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (lane_pay_valid[3]),
    .in_ready    (lane_pay_ready[3]),
    .in_last     (1'b0),
    .in_hold     (1'b0),
    .in_data     ({lane_pay_mark[3], lane_pay_first_byte[3], lane_pay_parsed[3], lane_pay_conn[3], lane_pay_bytes[3], lane_pay_eop[3], lane_pay_sop[3], lane_pay_data[3]}),
    .out_valid   (pay3_valid),
    .out_ready   (pay3_ready),
    .out_data    ({pay3_mark, pay3_first_byte, pay3_parsed, pay3_conn, pay3_bytes, pay3_eop, pay3_sop, pay3_data})
  );

  // Record queue
  record_queue u_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .lane0_valid (lane_desc_valid[0]),
    .lane0_ready (lane_desc_ready[0]),
    .lane0_last  (lane_desc_last[0]),
    .lane0_data  (lane_desc_data[0]),
    .lane1_valid (lane_desc_valid[1]),
    .lane1_ready (lane_desc_ready[1]),
    .lane1_last  (lane_desc_last[1]),
    .lane1_data  (lane_desc_data[1]),
    .lane2_valid (lane_desc_valid[2]),
    .lane2_ready (lane_desc_ready[2]),
    .lane2_last  (lane_desc_last[2]),
    .lane2_data  (lane_desc_data[2]),
    .lane3_valid (lane_desc_valid[3]),
    .lane3_ready (lane_desc_ready[3]),
    .lane3_last  (lane_desc_last[3]),
    .lane3_data  (lane_desc_data[3]),
    .merge_valid (merge_valid),
    .merge_ready (merge_ready),
    .merge_data  (merge_data),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in[QUEUE_SCAN_BASE +: QUEUE_CHAINS]),
    .scan_out    (scan_out[QUEUE_SCAN_BASE +: QUEUE_CHAINS])
  );

  // Descriptor slice
  skid_buffer #(
    .WIDTH (DESC_WIDTH)
  ) u_desc_slice (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (merge_valid),
    .in_ready    (merge_ready),
    .in_last     (1'b0),
    .in_hold     (1'b0),
    .in_data     ({merge_data[511:128], merge_data[89:0]}),
    .out_valid   (desc_valid),
    .out_ready   (desc_ready),
    .out_data    (desc_word)
  );

  assign desc_data = {desc_word[473:90], 38'd0, desc_word[89:0]};

  // Command crossing, APB side
  apb_slave u_apb (
    .clk          (apb_clk),
    .rst_n        (apb_reset_n),
    .scan_enable  (scan_enable),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .core_running (core_reset_n),
    .request      (request),
    .acknowledge  (acknowledge),
    .command      (command),
    .result_code  (result_code),
    .result_entry (result_entry)
  );

  // Command crossing, core side
  command_dispatch u_dispatch (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_enable  (scan_enable),
    .request      (request),
    .acknowledge  (acknowledge),
    .command      (command),
    .result_code  (result_code),
    .result_entry (result_entry),
    .cmd_valid    (cmd_valid),
    .offered      (command_offered),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_conn     (cmd_conn),
    .cmd_seq      (cmd_seq),
    .cmd_protocol (cmd_protocol),
    .cmd_options  (cmd_options),
    .rsp_valid    (rsp_valid),
    .rsp_entry    (rsp_entry)
  );

endmodule
