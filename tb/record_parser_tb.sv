// Record parser testbench

module record_parser_tb;

  import record_parser_model::*;
  import record_parser_stimulus::*;

  localparam bit [11:0] ADDRESS_CMD     = 12'h000;
  localparam bit [11:0] ADDRESS_CMD_SEQ = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS  = 12'h008;
  localparam bit [11:0] ADDRESS_ENTRY   = 12'h020;

  localparam int OP_SETUP      = 1;
  localparam int OP_RESYNC     = 2;
  localparam int OP_ENTRY_READ = 3;

  localparam int OUTCOME_DONE    = 1;
  localparam int OUTCOME_TIMEOUT = 2;
  localparam int OUTCOME_DROPPED = 3;
  localparam int OUTCOME_REFUSED = 4;
  localparam int OUTCOME_LOST    = 5;

  localparam int LATENCY         = 9;
  localparam int WORDS_IN_FLIGHT = 16;
  localparam int SLOT_CYCLES     = 1024;
  localparam int QUEUE_DEPTH     = 64;
  localparam int GRANTED_AHEAD   = 4;

  // Clocks and resets
  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  logic test_mode = 0;
  real  period_ns = 1.0666;

  // Receive ports
  logic [3:0]   rx_valid = 0;
  logic [255:0] rx_data [4];
  logic [3:0]   rx_sop = 0;
  logic [3:0]   rx_eop = 0;
  logic [7:0]   rx_conn [4];
  logic [31:0]  rx_seq [4];
  logic [15:0]  rx_len [4];
  logic [3:0]   rx_csum_ok = 0;
  wire  [3:0]   rx_ready;

  // Payload ports
  wire  [3:0]   pay_valid;
  logic [3:0]   pay_ready = 0;
  wire  [255:0] pay_data [4];
  wire  [3:0]   pay_sop;
  wire  [3:0]   pay_eop;
  wire  [5:0]   pay_bytes [4];
  wire  [7:0]   pay_conn [4];
  wire  [3:0]   pay_parsed;
  wire  [4:0]   pay_first_byte [4];
  wire  [31:0]  pay_mark [4];

  // Descriptor port
  wire          desc_valid;
  logic         desc_ready = 0;
  wire  [511:0] desc_data;

  // APB
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  record_parser dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .rx0_valid       (rx_valid[0]),
    .rx0_ready       (rx_ready[0]),
    .rx0_data        (rx_data[0]),
    .rx0_sop         (rx_sop[0]),
    .rx0_eop         (rx_eop[0]),
    .rx0_conn        (rx_conn[0]),
    .rx0_seq         (rx_seq[0]),
    .rx0_len         (rx_len[0]),
    .rx0_csum_ok     (rx_csum_ok[0]),
    .rx1_valid       (rx_valid[1]),
    .rx1_ready       (rx_ready[1]),
    .rx1_data        (rx_data[1]),
    .rx1_sop         (rx_sop[1]),
    .rx1_eop         (rx_eop[1]),
    .rx1_conn        (rx_conn[1]),
    .rx1_seq         (rx_seq[1]),
    .rx1_len         (rx_len[1]),
    .rx1_csum_ok     (rx_csum_ok[1]),
    .rx2_valid       (rx_valid[2]),
    .rx2_ready       (rx_ready[2]),
    .rx2_data        (rx_data[2]),
    .rx2_sop         (rx_sop[2]),
    .rx2_eop         (rx_eop[2]),
    .rx2_conn        (rx_conn[2]),
    .rx2_seq         (rx_seq[2]),
    .rx2_len         (rx_len[2]),
    .rx2_csum_ok     (rx_csum_ok[2]),
    .rx3_valid       (rx_valid[3]),
    .rx3_ready       (rx_ready[3]),
    .rx3_data        (rx_data[3]),
    .rx3_sop         (rx_sop[3]),
    .rx3_eop         (rx_eop[3]),
    .rx3_conn        (rx_conn[3]),
    .rx3_seq         (rx_seq[3]),
    .rx3_len         (rx_len[3]),
    .rx3_csum_ok     (rx_csum_ok[3]),
    .pay0_valid      (pay_valid[0]),
    .pay0_ready      (pay_ready[0]),
    .pay0_data       (pay_data[0]),
    .pay0_sop        (pay_sop[0]),
    .pay0_eop        (pay_eop[0]),
    .pay0_bytes      (pay_bytes[0]),
    .pay0_conn       (pay_conn[0]),
    .pay0_parsed     (pay_parsed[0]),
    .pay0_first_byte (pay_first_byte[0]),
    .pay0_mark       (pay_mark[0]),
    .pay1_valid      (pay_valid[1]),
    .pay1_ready      (pay_ready[1]),
    .pay1_data       (pay_data[1]),
    .pay1_sop        (pay_sop[1]),
    .pay1_eop        (pay_eop[1]),
    .pay1_bytes      (pay_bytes[1]),
    .pay1_conn       (pay_conn[1]),
    .pay1_parsed     (pay_parsed[1]),
    .pay1_first_byte (pay_first_byte[1]),
    .pay1_mark       (pay_mark[1]),
    .pay2_valid      (pay_valid[2]),
    .pay2_ready      (pay_ready[2]),
    .pay2_data       (pay_data[2]),
    .pay2_sop        (pay_sop[2]),
    .pay2_eop        (pay_eop[2]),
    .pay2_bytes      (pay_bytes[2]),
    .pay2_conn       (pay_conn[2]),
    .pay2_parsed     (pay_parsed[2]),
    .pay2_first_byte (pay_first_byte[2]),
    .pay2_mark       (pay_mark[2]),
    .pay3_valid      (pay_valid[3]),
    .pay3_ready      (pay_ready[3]),
    .pay3_data       (pay_data[3]),
    .pay3_sop        (pay_sop[3]),
    .pay3_eop        (pay_eop[3]),
    .pay3_bytes      (pay_bytes[3]),
    .pay3_conn       (pay_conn[3]),
    .pay3_parsed     (pay_parsed[3]),
    .pay3_first_byte (pay_first_byte[3]),
    .pay3_mark       (pay_mark[3]),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_enable     (1'b0),
    .test_mode       (test_mode),
    .scan_in         ('0),
    .scan_out        ()
  );

  // Run state
  string         test_name = "";
  int            seed = 1;
  int            verbose = 0;
  int            max_errors = 20;
  int            errors = 0;
  bit            finishing = 0;
  real           watchdog_ns = 400000.0;
  random_source  random;
  random_source  junk;
  lane_model     models[4];

  // Receive drivers and APB operations
  lane_traffic   traffic;
  apb_request    requests[$];

  // Payload and descriptor sinks
  int            pay_ready_percent[4];
  longint        pay_stall_cycle[4];
  int            pay_stall_length = 1;
  int            desc_ready_percent = 100;
  bit            desc_hold = 0;
  bit [3:0]      next_pay_ready = 0;
  bit            next_desc_ready = 0;

  // Core-side monitor
  longint        cycle = 0;
  bit            core_judged = 0;
  bit            in_core_reset = 0;
  longint        reset_edge = -1000;
  longint        release_edge = -1000;
  bit            flushed = 1;
  int            core_resets = 0;
  bit [3:0]      eop_prev = 0;
  bit [3:0]      strict_ready = 0;
  bit [3:0]      exact_timing = 0;
  bit            measure = 0;
  int            charge[4];
  int            measured_segments[4];
  int            max_idle = 0;
  longint        max_latency = 0;
  longint        pay_ready_low[4];
  bit [3:0]      pay_held = 0;
  logic [309:0]  pay_snapshot[4];
  bit            desc_held = 0;
  logic [511:0]  desc_snapshot = 0;
  longint        last_sop_cycle[4][256];
  longint        last_eop_cycle[4];
  int            stall_run[4];
  int            words_in[4];
  int            words_out[4];
  int            descriptors_out = 0;
  int            lane_descriptors_out[4];
  int            grants_since[4];
  bit [3:0]      waiting = 0;
  int            granted_ahead[4];
  bit [3:0]      race_unparsed_seen = 0;
  bit [3:0]      race_segment_parsed = 0;
  bit [3:0]      flight_reported = 0;
  bit [3:0]      timing_reported = 0;
  bit [3:0]      fairness_reported = 0;
  bit [3:0]      count_ready_low = 0;
  int            ready_low_cycles[4];

  // Segments of a command's connection that the port took while the command waited for its lane, which
  // must pass ahead of it
  bit [3:0]      taken_ahead = 0;

  // Descriptor rate window
  bit            rate_armed = 0;
  longint        rate_start = 0;
  int            rate_count = 0;

  // Lane link window
  bit            link_armed = 0;
  int            link_lane = 0;
  longint        link_start = 0;
  int            link_count = 0;

  // APB-side monitor
  longint        apb_cycle = 0;
  bit            apb_judged = 0;
  bit            in_apb_reset = 0;
  longint        apb_reset_edge = -1000;
  longint        apb_release_edge = -1000;
  bit            apb_busy = 0;
  bit            apb_wait_allowed = 0;
  int            apb_accesses = 0;
  bit [31:0]     reg_cmd = 0;
  bit [31:0]     reg_cmd_seq = 0;
  bit [255:0]    reg_entry = 0;
  int            commands_run = 0;

  // Traffic feeders
  connection_stream lane_streams[4][$];
  bit [3:0]      feeding = 0;
  int            feed_segments = 2;
  int            size_low = 1;
  int            size_high = 600;
  int            small_percent = 10;
  int            retransmit_percent = 0;
  int            bad_csum_percent = 0;
  int            gap_percent = 0;
  bit            paused[4][256];
  bit            needs_resync[4][256];

  // Directed cases: outcomes by the model's segment number on each lane, and the
  // segment of each descriptor that the model has made but the port not yet shown
  string         case_folder = "tests/cases";
  bit [3:0]      recording = 0;
  case_result    case_outcomes[4][int];
  int            descriptor_segments[4][$];
  int            descriptors_noted[4];

  function automatic case_result case_outcome(int l, int number);
    if (!case_outcomes[l].exists(number)) case_outcomes[l][number] = new();
    return case_outcomes[l][number];
  endfunction

  // Note what the model made for the word just taken
  function automatic void note_case_word(int l, bit eop);
    case_result outcome;
    outcome = case_outcome(l, models[l].segment_count);
    while (descriptors_noted[l] < models[l].descriptor_count) begin
      descriptor_segments[l].push_back(models[l].segment_count);
      descriptors_noted[l]++;
    end
    if (eop) begin
      outcome.expected_seq = models[l].state[models[l].conn].expected_seq;
      outcome.sync = models[l].state[models[l].conn].sync;
      outcome.finished = 1;
    end
  endfunction

  // Reporting
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors && !finishing) begin
      finishing = 1;
      $display("SUMMARY test=%s stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string entry_text(bit [255:0] value);
    return $sformatf("seq %08h sync %0d protocol %0d digests %0b%0b saved0 %022h left %08h seen %0d saved1 %022h",
                     value[31:0], value[33:32], value[35:34], value[37], value[36], value[127:40], value[159:128],
                     value[165:160], value[255:168]);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0666;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Hold the design's assertions off until the core reset has reached every lane.
  // In gate-level runs with random start values, the top's reset synchronizer can
  // start released, and the lanes then run their first cycles on random state.
  initial begin
    $assertoff;
    repeat (8) @(posedge core_clk);
    $asserton;
  end

  // Start the APB clock out of phase with the core clock
  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    for (int l = 0; l < 4; l++) begin
      models[l] = new(l);
      pay_ready_percent[l] = 100;
      pay_stall_cycle[l] = -1;
      charge[l] = 0;
      measured_segments[l] = 0;
      pay_ready_low[l] = 0;
      pay_snapshot[l] = 0;
      stall_run[l] = 0;
      words_in[l] = 0;
      words_out[l] = 0;
      lane_descriptors_out[l] = 0;
      grants_since[l] = 0;
      granted_ahead[l] = 0;
      last_eop_cycle[l] = -1;
      ready_low_cycles[l] = 0;
      rx_data[l] = 0;
      rx_conn[l] = 0;
      rx_seq[l] = 0;
      rx_len[l] = 0;
      for (int c = 0; c < 256; c++) begin
        last_sop_cycle[l][c] = -1;
        paused[l][c] = 0;
        needs_resync[l][c] = 0;
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finishing = 1;
      end
      if (finishing) begin
        $display("SUMMARY test=%s stopped early, errors=%0d", test_name, errors);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Payload word comparison
  function automatic void compare_payload(int l);
    payload_word expected;
    payload_word seen;
    case_result outcome;
    bit [4:0] wanted_first;
    string wrong;
    if (models[l].words.size() == 0) begin
      fail($sformatf("lane %0d: payload word that no accepted word explains (conn %0d sop %0b eop %0b)",
                     l, pay_conn[l], pay_sop[l], pay_eop[l]));
      return;
    end
    expected = models[l].words.pop_front();
    expected.compared_cycle = cycle;
    words_out[l]++;
    wrong = "";
    if (pay_data[l] !== expected.data) wrong = {wrong, " data"};
    if (pay_sop[l] !== expected.sop) wrong = {wrong, " sop"};
    if (pay_eop[l] !== expected.eop) wrong = {wrong, " eop"};
    if (pay_bytes[l] !== expected.bytes && pay_bytes[l] !== expected.bytes_other) wrong = {wrong, " bytes"};
    if (pay_conn[l] !== expected.conn) wrong = {wrong, " conn"};
    wanted_first = (expected.parsed_racing && pay_parsed[l] !== 1'b1) ? 5'd0 : expected.first_byte;
    if (pay_first_byte[l] !== wanted_first) wrong = {wrong, " first_byte"};
    if ($isunknown(pay_mark[l]) || ((pay_mark[l] ^ expected.mark) & expected.mark_care) != 0) wrong = {wrong, " mark"};
    if (expected.parsed_racing) begin
      if (expected.sop) begin
        if (pay_parsed[l] && race_unparsed_seen[l]) wrong = {wrong, " parsed(after the racing command)"};
        if (!pay_parsed[l]) race_unparsed_seen[l] = 1;
        race_segment_parsed[l] = pay_parsed[l];
      end else if (pay_parsed[l] !== race_segment_parsed[l]) begin
        wrong = {wrong, " parsed(within a segment)"};
      end
    end else if (pay_parsed[l] !== expected.parsed) begin
      wrong = {wrong, " parsed"};
    end
    if (wrong != "") begin
      fail($sformatf("lane %0d payload mismatch:%s; expected %s; seen conn %0d sop %0b eop %0b bytes %0d parsed %0b mark %08h first %0d, accepted at cycle %0d",
                     l, wrong, expected.show(), pay_conn[l], pay_sop[l], pay_eop[l], pay_bytes[l], pay_parsed[l],
                     pay_mark[l], pay_first_byte[l], expected.accept_cycle));
    end
    if (measure && cycle - expected.accept_cycle > max_latency) max_latency = cycle - expected.accept_cycle;

    // Keep the word as the lane gave it for the directed cases
    if (recording[l]) begin
      seen = new();
      seen.parsed = pay_parsed[l];
      seen.first_byte = pay_first_byte[l];
      seen.mark = pay_mark[l];
      seen.mark_care = expected.mark_care;
      seen.segment = expected.segment;
      outcome = case_outcome(l, expected.segment);
      outcome.words.push_back(seen);
    end
  endfunction

  function automatic void compare_descriptor();
    descriptor expected;
    int l;
    l = int'(desc_data[9:8]);
    descriptors_out++;
    lane_descriptors_out[l]++;
    if (models[l].descriptors.size() == 0) begin
      fail($sformatf("descriptor that no record explains: lane %0d conn %0d start %08h", l, desc_data[7:0], desc_data[41:10]));
      return;
    end
    expected = models[l].descriptors.pop_front();
    if (desc_data !== expected.data) begin
      descriptor seen = new(desc_data, cycle);
      fail($sformatf("descriptor mismatch on lane %0d: expected %s; seen %s; header expected %0h seen %0h",
                     l, expected.show(), seen.show(), expected.data[511:128], desc_data[511:128]));
    end
    if (recording[l] && descriptor_segments[l].size() != 0) begin
      descriptor seen = new(desc_data, cycle);
      case_result outcome = case_outcome(l, descriptor_segments[l].pop_front());
      outcome.descriptors.push_back(seen);
    end
  endfunction

  // A lane with an old descriptor waits at most three grants to other lanes. The port shows grants in their
  // order, but up to four descriptors granted before the lane's request rose can still sit between the arbiter
  // and the port (stage register, output register and descriptor slice). The request can also fall after each
  // grant, so the first four descriptors of other lanes after the lane starts to wait, or after its own, don't count.
  function automatic void check_fairness(int granted);
    for (int l = 0; l < 4; l++) begin
      if (l == granted) begin
        grants_since[l] = 0;
        waiting[l] = 0;
      end else if (models[l].descriptors.size() != 0 && models[l].descriptors[0].made_cycle + 300 < cycle &&
                   reset_edge + 300 < cycle) begin
        if (!waiting[l]) begin
          waiting[l] = 1;
          granted_ahead[l] = GRANTED_AHEAD;
        end
        if (granted_ahead[l] > 0) granted_ahead[l]--;
        else grants_since[l]++;
        if (grants_since[l] > 3 && !fairness_reported[l]) begin
          fail($sformatf("lane %0d waited %0d grants to other lanes with a descriptor queued", l, grants_since[l]));
          fairness_reported[l] = 1;
        end
      end else begin
        grants_since[l] = 0;
        waiting[l] = 0;
      end
    end
  endfunction

  // Sample, check and feed the model on each core edge
  always @(posedge core_clk) if (traffic != null) begin
    bit quiet;
    bit settling;
    bit rx_transfer;
    bit pay_transfer;
    bit desc_transfer;
    rx_beat beat;
    payload_word head;
    int slip;
    logic [309:0] pay_now;

    cycle = cycle + 1;

    // Track the core reset
    if (!core_rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        reset_edge = cycle;
        flushed = 0;
      end
    end else if (in_core_reset) begin
      in_core_reset = 0;
      release_edge = cycle;
    end
    if (!core_judged && in_core_reset && cycle >= reset_edge + 3) core_judged = 1;
    quiet = core_judged && cycle >= reset_edge + 3 && (in_core_reset || cycle <= release_edge + (test_mode ? 0 : 2));
    settling = in_core_reset || cycle <= release_edge + 2;

    for (int l = 0; l < 4; l++) begin
      rx_transfer = rx_valid[l] && rx_ready[l];
      pay_transfer = pay_valid[l] && pay_ready[l];
      beat = traffic.offered[l];

      if (core_judged) begin
        // Receive port
        if (quiet && rx_ready[l] !== 1'b0) fail($sformatf("lane %0d: rx_ready high while the core is in reset", l));
        if (!settling && eop_prev[l] && rx_ready[l]) fail($sformatf("lane %0d: rx_ready high in the cycle after an eop", l));
        if (!settling && strict_ready[l] && rx_valid[l] && !rx_ready[l] && !eop_prev[l]) begin
          fail($sformatf("lane %0d: rx_ready low with no eop before it and no back-pressure", l));
        end
        if (!settling && rx_valid[l] && !rx_ready[l]) begin
          stall_run[l]++;
          if (measure) charge[l]++;
        end else begin
          stall_run[l] = 0;
        end
        eop_prev[l] = 0;
        if (count_ready_low[l] && !rx_ready[l]) ready_low_cycles[l]++;
        if (verbose != 0 && rx_transfer && beat != null) begin
          $display("TRACE %0d rx%0d conn %0d sop %0b eop %0b seq %08h len %0d csum %0b%s", cycle, l, beat.conn, beat.sop,
                   beat.eop, beat.seq, beat.length, beat.csum_ok, settling ? " dropped" : "");
        end
        if (verbose != 0 && rx_valid[l] && !rx_ready[l]) $display("TRACE %0d rx%0d held", cycle, l);
        if (verbose != 0 && pay_valid[l] && !pay_ready[l]) $display("TRACE %0d pay%0d held", cycle, l);
        if (verbose != 0 && pay_transfer) begin
          $display("TRACE %0d pay%0d conn %0d sop %0b eop %0b bytes %0d parsed %0b mark %08h", cycle, l, pay_conn[l],
                   pay_sop[l], pay_eop[l], pay_bytes[l], pay_parsed[l], pay_mark[l]);
        end
        if (rx_transfer && beat != null && !settling) begin
          if (measure && beat.sop) begin
            if (measured_segments[l] != 0 && charge[l] > max_idle) max_idle = charge[l];
            charge[l] = 0;
            measured_segments[l]++;
          end
          models[l].take_word(beat.data, beat.sop, beat.eop, beat.conn, beat.seq, beat.length, beat.csum_ok, cycle);
          if (recording[l]) note_case_word(l, beat.eop);
          if (beat.sop) last_sop_cycle[l][beat.conn] = cycle;
          if (beat.eop) last_eop_cycle[l] = cycle;
          words_in[l]++;
          eop_prev[l] = beat.eop;
        end

        // Payload port
        pay_now = {pay_data[l], pay_sop[l], pay_eop[l], pay_bytes[l], pay_conn[l], pay_parsed[l], pay_first_byte[l], pay_mark[l]};
        if (quiet && pay_valid[l] !== 1'b0) fail($sformatf("lane %0d: pay_valid high while the core is in reset", l));
        if (!settling && pay_held[l] && (pay_valid[l] !== 1'b1 || pay_now !== pay_snapshot[l])) begin
          fail($sformatf("lane %0d: payload word dropped or changed before its transfer", l));
        end

        // Note the stall before the timing check, so that a word held in its exit cycle is exempt
        if (!pay_ready[l]) pay_ready_low[l] = cycle;
        if (!settling && exact_timing[l] && models[l].words.size() != 0) begin
          head = models[l].words[0];
          slip = head.may_be_late ? 1 : 0;
          // Words that met a stall on their way, or queued behind one, take longer
          if (head.sop && pay_transfer) timing_reported[l] = 0;
          if (pay_ready_low[l] + WORDS_IN_FLIGHT < head.accept_cycle && release_edge + WORDS_IN_FLIGHT < head.accept_cycle &&
              !timing_reported[l]) begin
            if (!pay_transfer && head.accept_cycle + LATENCY + slip == cycle) begin
              fail($sformatf("lane %0d: word of conn %0d accepted at cycle %0d not on pay at cycle %0d", l, head.conn,
                             head.accept_cycle, cycle));
              timing_reported[l] = 1;
            end
            if (pay_transfer && (cycle - head.accept_cycle < LATENCY || cycle - head.accept_cycle > LATENCY + slip)) begin
              if (slip != 0) fail($sformatf("lane %0d: latency %0d cycles, expected %0d or %0d", l, cycle - head.accept_cycle,
                                            LATENCY, LATENCY + slip));
              else fail($sformatf("lane %0d: latency %0d cycles, expected %0d", l, cycle - head.accept_cycle, LATENCY));
              timing_reported[l] = 1;
            end
          end
        end
        if (pay_transfer) compare_payload(l);
        if (models[l].words.size() > WORDS_IN_FLIGHT && !flight_reported[l]) begin
          fail($sformatf("lane %0d holds %0d accepted words, more than %0d", l, models[l].words.size(), WORDS_IN_FLIGHT));
          flight_reported[l] = 1;
        end
        pay_held[l] = pay_valid[l] && !pay_ready[l];
        pay_snapshot[l] = pay_now;
      end

      if (rx_transfer && beat != null) traffic.retire(l, beat);
    end

    // Descriptor port
    if (core_judged) begin
      desc_transfer = desc_valid && desc_ready;
      if (quiet && desc_valid !== 1'b0) fail("desc_valid high while the core is in reset");
      if (!settling && desc_held && (desc_valid !== 1'b1 || desc_data !== desc_snapshot)) begin
        fail("descriptor dropped or changed before its transfer");
      end
      if (rate_armed && rate_start == 0 && desc_ready) rate_start = cycle;
      if (desc_transfer && verbose != 0) begin
        $display("TRACE %0d desc lane %0d conn %0d start %08h length %0d count %0d", cycle, desc_data[9:8], desc_data[7:0],
                 desc_data[41:10], desc_data[83:52], desc_data[89:84]);
      end
      if (desc_transfer) begin
        check_fairness(int'(desc_data[9:8]));
        compare_descriptor();
        if (rate_armed && rate_start != 0 && cycle < rate_start + 1000) rate_count++;
        if (link_armed && int'(desc_data[9:8]) == link_lane) begin
          if (link_start == 0) link_start = cycle;
          else if (cycle <= link_start + 1000) link_count++;
        end
      end
      desc_held = desc_valid && !desc_ready;
      desc_snapshot = desc_data;
    end

    // Drop what the reset dropped
    if (!flushed && cycle >= reset_edge + 2) begin
      for (int l = 0; l < 4; l++) begin
        models[l].core_reset(reset_edge);
        descriptor_segments[l].delete();
        traffic.drop_queued(l);
        charge[l] = 0;
      end
      eop_prev = 0;
      pay_held = 0;
      desc_held = 0;
      race_unparsed_seen = 0;
      flushed = 1;
    end

    // Choose the next receive words
    for (int l = 0; l < 4; l++) begin
      traffic.advance(l);
      next_pay_ready[l] = (pay_ready_percent[l] >= 100 || junk.range(0, 99) < pay_ready_percent[l]) &&
                          (cycle + 1 < pay_stall_cycle[l] || cycle + 1 >= pay_stall_cycle[l] + pay_stall_length);
    end
    next_desc_ready = !desc_hold && (desc_ready_percent >= 100 || junk.range(0, 99) < desc_ready_percent);
  end

  // Drive inputs away from the sampling edge
  always @(negedge core_clk) if (traffic != null) begin
    for (int l = 0; l < 4; l++) begin
      if (traffic.offered[l] != null) begin
        rx_valid[l] <= 1'b1;
        rx_data[l] <= traffic.offered[l].data;
        rx_sop[l] <= traffic.offered[l].sop;
        rx_eop[l] <= traffic.offered[l].eop;
        if (traffic.offered[l].sop) begin
          rx_conn[l] <= traffic.offered[l].conn;
          rx_seq[l] <= traffic.offered[l].seq;
          rx_len[l] <= traffic.offered[l].length;
          rx_csum_ok[l] <= traffic.offered[l].csum_ok;
        end else begin
          rx_conn[l] <= 8'(junk.next());
          rx_seq[l] <= junk.next();
          rx_len[l] <= 16'(junk.next());
          rx_csum_ok[l] <= junk.next() % 2;
        end
      end else begin
        rx_valid[l] <= 1'b0;
        rx_data[l] <= junk.word();
        rx_sop[l] <= junk.next() % 2;
        rx_eop[l] <= junk.next() % 2;
        rx_conn[l] <= 8'(junk.next());
        rx_seq[l] <= junk.next();
        rx_len[l] <= 16'(junk.next());
        rx_csum_ok[l] <= junk.next() % 2;
      end
    end
    pay_ready <= next_pay_ready;
    desc_ready <= next_desc_ready;
  end

  // Track the APB reset
  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;
    if (!apb_rst_n) begin
      if (!in_apb_reset) begin
        in_apb_reset = 1;
        apb_reset_edge = apb_cycle;
      end
    end else if (in_apb_reset) begin
      in_apb_reset = 0;
      apb_release_edge = apb_cycle;
    end
    if (!apb_judged && in_apb_reset && apb_cycle >= apb_reset_edge + 3) apb_judged = 1;
  end

  // Drive junk on an idle bus
  always @(negedge apb_clk) begin
    if (!apb_busy) begin
      apb_psel <= 1'b0;
      apb_penable <= junk.next() % 2;
      apb_pwrite <= junk.next() % 2;
      apb_paddr <= 12'(junk.next());
      apb_pwdata <= junk.next();
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  function automatic void send(int l, segment seg);
    traffic.send(l, seg);
  endfunction

  function automatic bit lane_sent(int l);
    return traffic.sent(l);
  endfunction

  function automatic bit all_quiet();
    for (int l = 0; l < 4; l++) begin
      if (!lane_sent(l) || models[l].words.size() != 0 || models[l].descriptors.size() != 0) return 0;
    end
    return 1;
  endfunction

  // Serve waits on the core side from one process, for the same reason
  localparam int WAIT_SENT    = 0;
  localparam int WAIT_QUIET   = 1;
  localparam int WAIT_STALLED = 2;
  localparam int WAIT_IDLE    = 3;

  core_wait waits_pending[$];

  function automatic bit wait_met(core_wait request);
    case (request.kind)
      WAIT_SENT:    return lane_sent(request.lane);
      WAIT_QUIET:   return all_quiet();
      WAIT_STALLED: return stall_run[request.lane] >= request.value;
      default:      return traffic.queued_segments[request.lane][request.conn] == 0 &&
                           !(models[request.lane].open && models[request.lane].conn == 8'(request.conn));
    endcase
  endfunction

  initial begin : wait_engine
    core_wait kept[$];
    forever begin
      @(posedge core_clk);
      kept.delete();
      foreach (waits_pending[i]) begin
        if (wait_met(waits_pending[i])) begin
          waits_pending[i].done = 1;
        end else if (cycle > waits_pending[i].limit) begin
          case (waits_pending[i].kind)
            WAIT_SENT:    fail($sformatf("lane %0d did not take its words", waits_pending[i].lane));
            WAIT_STALLED: fail($sformatf("lane %0d never stalled", waits_pending[i].lane));
            WAIT_IDLE:    fail($sformatf("lane %0d conn %0d never went idle", waits_pending[i].lane, waits_pending[i].conn));
            default: begin
              for (int l = 0; l < 4; l++) begin
                fail($sformatf("lane %0d not drained: %0d beats, %0d words and %0d descriptors outstanding", l,
                               traffic.beats[l].size(), models[l].words.size(), models[l].descriptors.size()));
              end
              finishing = 1;
            end
          endcase
          waits_pending[i].done = 1;
        end else begin
          kept.push_back(waits_pending[i]);
        end
      end
      waits_pending = kept;
    end
  end

  task automatic wait_for(int kind, int l, int value, int limit_cycles);
    core_wait request = new(kind, l, value, cycle + limit_cycles);
    waits_pending.push_back(request);
    while (!request.done) @(posedge core_clk);
  endtask

  task automatic wait_sent(int l);
    wait_for(WAIT_SENT, l, 0, 200000);
  endtask

  task automatic wait_quiet(int limit_cycles = 100000);
    wait_for(WAIT_QUIET, 0, 0, limit_cycles);
    wait_cycles(20);
  endtask

  task automatic wait_stalled(int l, int cycles_low, int limit_cycles = 20000);
    wait_for(WAIT_STALLED, l, cycles_low, limit_cycles);
  endtask

  task automatic wait_connection_idle(int l, int conn);
    wait_for(WAIT_IDLE, l, conn, 50000);
  endtask

  task automatic phase(string name);
    $display("PHASE %s at %0.1f ns, cycle %0d", name, $realtime, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  // Route every APB operation through one process. Verilator copies a task's body into each caller,
  // and with the copies the build took half an hour.
  localparam int REQUEST_ACCESS     = 0;
  localparam int REQUEST_WRITE      = 1;
  localparam int REQUEST_READ       = 2;
  localparam int REQUEST_EXPECT     = 3;
  localparam int REQUEST_STATUS     = 4;
  localparam int REQUEST_COMMAND    = 5;
  localparam int REQUEST_SETUP      = 6;
  localparam int REQUEST_RESYNC     = 7;
  localparam int REQUEST_ENTRY_READ = 8;
  localparam int REQUEST_ENTRIES    = 9;

  function automatic bit [31:0] command_word(int op, int l, int conn, int protocol, bit header_digest, bit data_digest);
    return {16'b0, data_digest, header_digest, 2'(protocol), 8'(conn), 2'(l), 2'(op)};
  endfunction

  task automatic engine_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit error, output int waits);
    apb_busy = 1;
    waits = 0;
    @(negedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 16) break;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_accesses++;
    if (waits != 0 && !apb_wait_allowed) fail($sformatf("APB access to %03h held %0d wait states", address, waits));
    if (waits > 16) fail($sformatf("APB access to %03h never completed", address));
    apb_busy = 0;
  endtask

  task automatic engine_write(bit [11:0] address, bit [31:0] data, bit expect_error);
    bit [31:0] rdata;
    bit error;
    int waits;
    engine_access(1, address, data, rdata, error, waits);
    if (error !== expect_error) begin
      fail($sformatf("APB write %03h = %08h: pslverr %0b, expected %0b", address, data, error, expect_error));
    end
  endtask

  task automatic engine_read(bit [11:0] address, output bit [31:0] data, input bit expect_error);
    bit error;
    int waits;
    engine_access(0, address, 0, data, error, waits);
    if (error !== expect_error) begin
      fail($sformatf("APB read %03h: pslverr %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic engine_status(output bit [31:0] status);
    engine_read(ADDRESS_STATUS, status, 0);
    if (status[31:5] != 0) fail($sformatf("STATUS %08h has reserved bits set", status));
    if (!status[0] && (int'(status[1]) + int'(status[2]) + int'(status[3])) > 1) begin
      fail($sformatf("STATUS %08h has more than one result", status));
    end
    if (status[0] && status[3:1] != 0) fail($sformatf("STATUS %08h is busy with a result", status));
  endtask

  // Start a command and poll it to its end
  task automatic engine_command(apb_request request);
    bit [31:0] word;
    bit [31:0] status;
    bit error;
    bit [31:0] rdata;
    int waits;
    longint written;
    real written_ns;
    word = command_word(request.op, request.lane, request.conn, request.protocol, request.header_digest, request.data_digest);
    if (!request.seq_staged) engine_write(ADDRESS_CMD_SEQ, request.seq, 0);
    reg_cmd_seq = request.seq;
    written = cycle;
    written_ns = $realtime;
    engine_access(1, ADDRESS_CMD, word, rdata, error, waits);
    request.outcome = 0;
    if (error) begin
      request.outcome = OUTCOME_REFUSED;
      return;
    end
    reg_cmd = word;
    commands_run++;
    while (request.outcome == 0) begin
      engine_status(status);
      if (status[4] && !in_core_reset && release_edge + 200 < cycle) fail("STATUS.core_reset set with the core out of reset");
      if (!status[0]) begin
        if (status[1]) request.outcome = OUTCOME_DONE;
        else if (status[2]) request.outcome = OUTCOME_TIMEOUT;
        else if (status[3]) request.outcome = OUTCOME_DROPPED;
        else request.outcome = OUTCOME_LOST;
      end else if (cycle > written + request.limit) begin
        fail($sformatf("command %08h still busy after %0d cycles", word, cycle - written));
        request.outcome = OUTCOME_LOST;
      end
    end
    if (request.outcome == OUTCOME_LOST) fail($sformatf("command %08h ended with no result bit", word));
    if (request.outcome == OUTCOME_TIMEOUT && ($realtime - written_ns) < SLOT_CYCLES * period_ns) begin
      fail($sformatf("command %08h timed out after %0.1f ns, before %0d core cycles", word, $realtime - written_ns, SLOT_CYCLES));
    end
    if (request.op != OP_ENTRY_READ && last_sop_cycle[request.lane][request.conn] > written && !models[request.lane].race_armed &&
        !taken_ahead[request.lane]) begin
      fail($sformatf("stimulus: a segment of lane %0d conn %0d raced command %08h", request.lane, request.conn, word));
    end
  endtask

  task automatic engine_entries(output bit [255:0] entry);
    bit [31:0] data;
    for (int k = 0; k < 8; k++) begin
      engine_read(ADDRESS_ENTRY + 12'(4 * k), data, 0);
      entry[32 * k +: 32] = data;
    end
  endtask

  // Entry read, compared with the model and settling any doubt it had
  task automatic engine_entry_read(apb_request request);
    int l;
    int conn;
    bit [255:0] entry;
    bit [255:0] value;
    bit [255:0] care;
    l = request.lane;
    conn = request.conn;
    engine_command(request);
    if (request.outcome != OUTCOME_DONE) begin
      fail($sformatf("entry read of lane %0d conn %0d ended with outcome %0d", l, conn, request.outcome));
      return;
    end
    engine_entries(entry);
    reg_entry = entry;
    if (!models[l].resolve(8'(conn), entry)) begin
      models[l].state[conn].entry(value, care);
      fail($sformatf("lane %0d conn %0d entry mismatch (%0d candidates)\n  seen     %s\n  expected %s\n  care     %064h",
                     l, conn, models[l].candidates[conn].size(), entry_text(entry), entry_text(value), care));
      for (int i = 0; i < models[l].candidates[conn].size(); i++) begin
        models[l].candidates[conn][i].entry(value, care);
        $display("  candidate %0d %s", i, entry_text(value));
      end
      if (models[l].candidates[conn].size() != 0) models[l].state[conn] = models[l].candidates[conn][0];
      models[l].candidates[conn].delete();
    end
  endtask

  initial begin : apb_engine
    apb_request request;
    forever begin
      while (requests.size() == 0) #0.5;
      request = requests.pop_front();
      case (request.kind)
        REQUEST_ACCESS: begin
          engine_access(request.write, request.address, request.data, request.result, request.error, request.waits);
        end
        REQUEST_WRITE: begin
          engine_write(request.address, request.data, request.expect_error);
        end
        REQUEST_READ: begin
          engine_read(request.address, request.result, request.expect_error);
        end
        REQUEST_EXPECT: begin
          engine_read(request.address, request.result, 0);
          if (request.result !== request.data) begin
            fail($sformatf("APB read %03h = %08h, expected %08h", request.address, request.result, request.data));
          end
        end
        REQUEST_STATUS: begin
          engine_status(request.result);
        end
        REQUEST_COMMAND: begin
          engine_command(request);
        end
        REQUEST_SETUP: begin
          engine_command(request);
          if (request.outcome != OUTCOME_DONE) begin
            fail($sformatf("setup of lane %0d conn %0d ended with outcome %0d", request.lane, request.conn, request.outcome));
          end else begin
            models[request.lane].setup(8'(request.conn), request.seq, 2'(request.protocol), request.header_digest,
                                       request.data_digest);
          end
        end
        REQUEST_RESYNC: begin
          engine_command(request);
          if (request.outcome != OUTCOME_DONE) begin
            fail($sformatf("resync of lane %0d conn %0d ended with outcome %0d", request.lane, request.conn, request.outcome));
          end else begin
            models[request.lane].resync(8'(request.conn), request.seq);
          end
        end
        REQUEST_ENTRY_READ: begin
          engine_entry_read(request);
        end
        default: begin
          engine_entries(request.entry);
        end
      endcase
      request.done = 1;
    end
  end

  task automatic apb_run(apb_request request);
    requests.push_back(request);
    while (!request.done) @(posedge apb_clk);
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output int waits);
    apb_request request = new(REQUEST_ACCESS);
    request.write = write;
    request.address = address;
    request.data = wdata;
    apb_run(request);
    rdata = request.result;
    error = request.error;
    waits = request.waits;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error);
    apb_request request = new(REQUEST_WRITE);
    request.address = address;
    request.data = data;
    request.expect_error = expect_error;
    apb_run(request);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error);
    apb_request request = new(REQUEST_READ);
    request.address = address;
    request.expect_error = expect_error;
    apb_run(request);
    data = request.result;
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected);
    apb_request request = new(REQUEST_EXPECT);
    request.address = address;
    request.data = expected;
    apb_run(request);
  endtask

  task automatic read_status(output bit [31:0] status);
    apb_request request = new(REQUEST_STATUS);
    apb_run(request);
    status = request.result;
  endtask

  function automatic apb_request command_request(int kind, int op, int l, int conn, bit [31:0] seq, int protocol,
                                                 bit header_digest, bit data_digest);
    apb_request request = new(kind);
    request.op = op;
    request.lane = l;
    request.conn = conn;
    request.seq = seq;
    request.protocol = protocol;
    request.header_digest = header_digest;
    request.data_digest = data_digest;
    return request;
  endfunction

  task automatic command(int op, int l, int conn, bit [31:0] seq, int protocol, bit header_digest, bit data_digest,
                         output int outcome, input int limit_cycles = 4000, input bit seq_staged = 0);
    apb_request request = command_request(REQUEST_COMMAND, op, l, conn, seq, protocol, header_digest, data_digest);
    request.limit = limit_cycles;
    request.seq_staged = seq_staged;
    apb_run(request);
    outcome = request.outcome;
  endtask

  task automatic setup(int l, int conn, bit [31:0] seq, int protocol, bit header_digest = 0, bit data_digest = 0);
    apb_run(command_request(REQUEST_SETUP, OP_SETUP, l, conn, seq, protocol, header_digest, data_digest));
  endtask

  task automatic resync(int l, int conn, bit [31:0] seq, int protocol_field = 0);
    apb_run(command_request(REQUEST_RESYNC, OP_RESYNC, l, conn, seq, protocol_field, 0, 0));
  endtask

  task automatic entry_read(int l, int conn);
    apb_run(command_request(REQUEST_ENTRY_READ, OP_ENTRY_READ, l, conn, junk.next(), 0, 0, 0));
  endtask

  task automatic read_entry_registers(output bit [255:0] entry);
    apb_request request = new(REQUEST_ENTRIES);
    apb_run(request);
    entry = request.entry;
  endtask

  // A segment that starts below the stream's next byte. Revision B parses its bytes beyond the expected
  // sequence, and takes the header bytes of a cut record from either copy, so there it repeats the stream.
  function automatic segment overlap(connection_stream stream, bit [31:0] start, int count);
    if (models[0].revision_b) return stream.repeated_stray(start, count);
    return stream.stray(start, count);
  endfunction

  function automatic connection_stream add_stream(int l, int conn, int protocol, bit header_digest = 0, bit data_digest = 0);
    connection_stream stream;
    stream = new(l, 8'(conn), 2'(protocol), random.next(), random);
    stream.header_digest = header_digest;
    stream.data_digest = data_digest;
    lane_streams[l].push_back(stream);
    return stream;
  endfunction

  task automatic setup_stream(connection_stream stream);
    setup(stream.lane, stream.conn, stream.next_seq, stream.protocol, stream.header_digest, stream.data_digest);
  endtask

  // Drop the rest of the record, so that the resync starts on a boundary
  task automatic resync_stream(connection_stream stream);
    stream.drop_pending();
    resync(stream.lane, stream.conn, stream.next_seq);
  endtask

  // Pick a segment size
  function automatic int segment_size();
    int roll = random.range(0, 99);
    if (roll < small_percent) return random.range(1, 64);
    return random.range(size_low, size_high);
  endfunction

  // ---------------------------------------------------------------------------
  // Feeders

  task automatic feeder(int l);
    connection_stream stream;
    connection_stream choices[$];
    segment seg;
    int roll;
    forever begin
      @(posedge core_clk);
      if (!feeding[l] || traffic.beats[l].size() > 8 || finishing) continue;
      choices.delete();
      foreach (lane_streams[l][i]) begin
        if (!paused[l][lane_streams[l][i].conn] && !needs_resync[l][lane_streams[l][i].conn]) choices.push_back(lane_streams[l][i]);
      end
      if (choices.size() == 0) continue;
      stream = choices[random.range(0, choices.size() - 1)];
      roll = random.range(0, 99);
      if (roll < retransmit_percent && stream.recent.size() != 0) begin
        seg = stream.recent[random.range(0, stream.recent.size() - 1)].copy();
        seg.csum_ok = random.chance(80);
      end else if (roll < retransmit_percent + bad_csum_percent) begin
        seg = stream.take(segment_size());
        seg.csum_ok = 0;
        void'(stream.rewind_to(seg.seq));
      end else if (roll < retransmit_percent + bad_csum_percent + gap_percent) begin
        if (random.chance(50)) seg = stream.stray(stream.next_seq + 32'(random.range(1, 3000)), segment_size());
        else seg = overlap(stream, stream.next_seq - 32'(random.range(1, 20)), random.range(21, 200));
        needs_resync[l][stream.conn] = 1;
      end else begin
        seg = stream.take(segment_size());
      end
      send(l, seg);
    end
  endtask

  initial begin
    wait (configured);
    feeder(0);
  end

  initial begin
    wait (configured);
    feeder(1);
  end

  initial begin
    wait (configured);
    feeder(2);
  end

  initial begin
    wait (configured);
    feeder(3);
  end

  // Resync what a fault knocked out of sync, and read random entries
  task automatic service_connections(int entry_read_percent);
    connection_stream stream;
    for (int l = 0; l < 4; l++) begin
      foreach (lane_streams[l][i]) begin
        stream = lane_streams[l][i];
        if (needs_resync[l][stream.conn]) begin
          paused[l][stream.conn] = 1;
          wait_connection_idle(l, stream.conn);
          entry_read(l, stream.conn);
          resync_stream(stream);
          needs_resync[l][stream.conn] = 0;
          paused[l][stream.conn] = 0;
        end else if (random.range(0, 99) < entry_read_percent) begin
          paused[l][stream.conn] = 1;
          wait_connection_idle(l, stream.conn);
          entry_read(l, stream.conn);
          paused[l][stream.conn] = 0;
        end
      end
    end
  endtask

  task automatic stop_feeders();
    feeding = 0;
    wait_quiet();
  endtask

  // Read every entry
  task automatic read_all_entries();
    for (int l = 0; l < 4; l++) begin
      foreach (lane_streams[l][i]) entry_read(l, lane_streams[l][i].conn);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Release APB first, then the core
  task automatic start_up();
    #31.7;
    apb_rst_n = 1;
    #12.9;
    core_rst_n = 1;
    wait_cycles(12);
    wait_apb_cycles(4);
    phase("out of reset");
  endtask

  // Pulse the core reset from its own process, so that a test can go on while a pulse is pending
  bit  core_pulse_armed = 0;
  real core_pulse_delay = 0.0;
  real core_pulse_width = 0.0;

  initial begin
    forever begin
      wait (core_pulse_armed);
      #(core_pulse_delay);
      core_rst_n = 0;
      #(core_pulse_width);
      core_rst_n = 1;
      core_resets++;
      core_pulse_armed = 0;
    end
  end

  function automatic void schedule_core_reset(real delay_ns, real width_ns);
    core_pulse_delay = delay_ns;
    core_pulse_width = width_ns;
    core_pulse_armed = 1;
  endfunction

  task automatic core_reset_pulse(real width_ns);
    schedule_core_reset(0.0, width_ns);
    wait (!core_pulse_armed);
  endtask

  task automatic apb_reset_pulse(real width_ns);
    apb_rst_n = 0;
    #(width_ns);
    apb_rst_n = 1;
    reg_cmd = 0;
    reg_cmd_seq = 0;
  endtask

  // Pulse the APB reset a given time after the access phase of the next CMD write starts, from its own
  // process. Within the access phase the request stays high for one APB cycle, and after it for two. A
  // segment given here is sent on its lane as the access phase starts.
  bit     apb_cut_armed = 0;
  real    apb_cut_delay = 1.0;
  real    apb_cut_width = 25.0;
  int     apb_cut_lane = 0;
  segment apb_cut_segment = null;

  initial begin
    forever begin
      wait (apb_cut_armed && apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDRESS_CMD);
      if (apb_cut_segment != null) send(apb_cut_lane, apb_cut_segment);
      apb_cut_segment = null;
      #(apb_cut_delay);
      apb_rst_n = 0;
      #(apb_cut_width);
      apb_rst_n = 1;
      reg_cmd = 0;
      reg_cmd_seq = 0;
      apb_cut_armed = 0;
    end
  end

  // Act a given number of core cycles after the next CMD write completes, from its own process: send the
  // segments given, hold the descriptor port, or pulse the core reset
  bit     cue_armed = 0;
  int     cue_delay = 0;
  int     cue_lane = 0;
  segment cue_segments[$];
  int     cue_desc_hold = 0;
  int     cue_reset_cycles = 0;

  initial begin
    forever begin
      wait (cue_armed);
      do @(posedge apb_clk);
      while (!(apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDRESS_CMD && apb_pready === 1'b1));
      repeat (cue_delay) @(posedge core_clk);
      foreach (cue_segments[i]) send(cue_lane, cue_segments[i]);
      cue_segments.delete();
      if (cue_desc_hold > 0) begin
        desc_hold = 1;
        repeat (cue_desc_hold) @(posedge core_clk);
        desc_ready_percent = 100;
        desc_hold = 0;
        cue_desc_hold = 0;
      end
      if (cue_reset_cycles > 0) begin
        @(negedge core_clk);
        core_rst_n = 0;
        repeat (cue_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        core_resets++;
        cue_reset_cycles = 0;
      end
      cue_armed = 0;
    end
  end

  task automatic after_core_reset();
    while (!flushed || cycle < reset_edge + 3) @(posedge core_clk);
  endtask

  function automatic void forget_stream(int l, int conn);
    connection_stream kept[$];
    foreach (lane_streams[l][i]) if (lane_streams[l][i].conn != 8'(conn)) kept.push_back(lane_streams[l][i]);
    lane_streams[l] = kept;
  endfunction

  // Settle entries in doubt and rewind their streams
  task automatic recover_streams();
    connection_stream stream;
    for (int l = 0; l < 4; l++) begin
      foreach (lane_streams[l][i]) begin
        stream = lane_streams[l][i];
        if (!models[l].resolved(stream.conn) || models[l].cut_conn == int'(stream.conn)) entry_read(l, stream.conn);
        if (!stream.rewind_to(models[l].state[stream.conn].expected_seq)) begin
          fail($sformatf("lane %0d conn %0d: entry at %08h is not a segment boundary that the stream knows", l,
                         stream.conn, models[l].state[stream.conn].expected_seq));
          stream.next_seq = models[l].state[stream.conn].expected_seq;
          resync_stream(stream);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  `include "record_parser_tests.svh"

  bit configured = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    random = new(seed);
    junk = new(seed + 1000);
    traffic = new(random);
    $display("TEST %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    split_test_names();
    configured = 1;
  end

  // A run can name several tests, separated by commas, which then run one after another. Sign-off allows a
  // bench twelve runs, so later tests share a run with an earlier one.
  typedef enum int {
    TEST_NONE,
    TEST_WORKLOAD,
    TEST_DESCRIPTOR_RATE,
    TEST_SEQUENCE,
    TEST_SPLIT_HEADERS,
    TEST_DENSE_RECORDS,
    TEST_SHORT_SEGMENTS,
    TEST_BACKPRESSURE,
    TEST_COMMANDS,
    TEST_CORE_RESET,
    TEST_APB_RESET,
    TEST_REGISTERS,
    TEST_CASES,
    TEST_COMMAND_ORDER,
    TEST_RESULT_RESET,
    TEST_RESYNC_FAULT,
    TEST_LONG_TLS,
    TEST_START_LATENCY
  } test_kind;

  string    test_names[$];
  test_kind running_test = TEST_NONE;
  bit       test_done = 0;

  function automatic test_kind test_of(string name);
    case (name)
      "workload": return TEST_WORKLOAD;
      "descriptor_rate": return TEST_DESCRIPTOR_RATE;
      "sequence": return TEST_SEQUENCE;
      "split_headers": return TEST_SPLIT_HEADERS;
      "dense_records": return TEST_DENSE_RECORDS;
      "short_segments": return TEST_SHORT_SEGMENTS;
      "backpressure": return TEST_BACKPRESSURE;
      "commands": return TEST_COMMANDS;
      "core_reset": return TEST_CORE_RESET;
      "apb_reset": return TEST_APB_RESET;
      "registers": return TEST_REGISTERS;
      "cases": return TEST_CASES;
      "command_order": return TEST_COMMAND_ORDER;
      "result_reset": return TEST_RESULT_RESET;
      "resync_fault": return TEST_RESYNC_FAULT;
      "long_tls": return TEST_LONG_TLS;
      "start_latency": return TEST_START_LATENCY;
      default: return TEST_NONE;
    endcase
  endfunction

  function automatic void split_test_names();
    string name = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        test_names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    test_names.push_back(name);
  endfunction

  // Restore the defaults that a test may have changed, once its traffic has drained
  task automatic between_tests();
    wait_quiet();
    feeding = 0;
    exact_timing = 0;
    strict_ready = 0;
    measure = 0;
    count_ready_low = 0;
    taken_ahead = 0;
    desc_hold = 0;
    desc_ready_percent = 100;
    pay_stall_length = 1;
    for (int l = 0; l < 4; l++) begin
      pay_ready_percent[l] = 100;
      pay_stall_cycle[l] = -1;
    end
    size_low = 1;
    size_high = 600;
    small_percent = 10;
    retransmit_percent = 0;
    bad_csum_percent = 0;
    gap_percent = 0;
  endtask

  initial begin
    wait (configured);
    foreach (test_names[i]) begin
      if (i != 0) begin
        between_tests();
        phase($sformatf("test %s", test_names[i]));
      end
      test_done = 0;
      running_test = test_of(test_names[i]);
      wait (test_done);
    end
    finish_run();
  end

  // Run each test in its own process to keep each generated coroutine small
  initial begin
    wait (running_test == TEST_WORKLOAD);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_DESCRIPTOR_RATE);
    test_descriptor_rate();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_SEQUENCE);
    test_sequence();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_SPLIT_HEADERS);
    test_split_headers();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_DENSE_RECORDS);
    test_dense_records();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_SHORT_SEGMENTS);
    test_short_segments();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_BACKPRESSURE);
    test_backpressure();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_COMMANDS);
    test_commands();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_CORE_RESET);
    test_core_reset();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_APB_RESET);
    test_apb_reset();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_REGISTERS);
    test_registers();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_CASES);
    test_cases();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_COMMAND_ORDER);
    test_command_order();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_RESULT_RESET);
    test_result_reset();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_RESYNC_FAULT);
    test_resync_fault();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_LONG_TLS);
    test_long_tls();
    test_done = 1;
  end

  initial begin
    wait (running_test == TEST_START_LATENCY);
    test_start_latency();
    test_done = 1;
  end

  initial begin
    wait (configured);
    foreach (test_names[k]) begin
      if (test_of(test_names[k]) == TEST_NONE) begin
        fail($sformatf("unknown test %s", test_names[k]));
        finishing = 1;
      end
    end
  end

  task automatic finish_run();
    int parsed = 0;
    int unparsed = 0;
    int framing = 0;
    int faults = 0;
    for (int l = 0; l < 4; l++) begin
      parsed += models[l].parsed_segments;
      unparsed += models[l].unparsed_segments;
      framing += models[l].framing_errors;
      faults += models[l].length_faults;
      if (models[l].words.size() != 0 || models[l].descriptors.size() != 0) begin
        fail($sformatf("lane %0d ends with %0d words and %0d descriptors never seen", l, models[l].words.size(),
                       models[l].descriptors.size()));
      end
    end
    $display("SUMMARY test=%s seed=%0d cycles=%0d words=%0d/%0d/%0d/%0d segments=%0d parsed, %0d unparsed descriptors=%0d framing=%0d length_faults=%0d commands=%0d apb=%0d core_resets=%0d errors=%0d",
             test_name, seed, cycle, words_out[0], words_out[1], words_out[2], words_out[3], parsed, unparsed,
             descriptors_out, framing, faults, commands_run, apb_accesses, core_resets, errors);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule
