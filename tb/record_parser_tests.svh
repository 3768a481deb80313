// Record parser test cases

  // ---------------------------------------------------------------------------
  // Sustained workload on all four ports

  function automatic int workload_size();
    int roll = random.range(0, 99);
    if (roll < 15) return random.range(1, 64);
    if (roll < 60) return random.range(65, 1500);
    if (roll < 90) return random.range(1501, 4000);
    return random.range(4001, 9000);
  endfunction

  task automatic test_workload();
    connection_stream stream;
    segment seg;
    int words;
    int protocols[6];
    real traffic_start;
    protocols = '{PROTOCOL_TLS, PROTOCOL_NVME, PROTOCOL_ISCSI, PROTOCOL_TLS, PROTOCOL_NVME, PROTOCOL_ISCSI};
    start_up();

    phase("setup");
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 6; c++) begin
        stream = add_stream(l, 40 * c + 7 * l + 1, protocols[c], c == 5, c == 5 && l % 2 == 1);
        stream.shortest = 128;
        stream.longest = (c < 3) ? 1500 : 6000;
        setup_stream(stream);
      end
    end

    phase("traffic");
    strict_ready = 4'hf;
    exact_timing = 4'hf;
    measure = 1;
    traffic_start = $realtime;
    for (int l = 0; l < 4; l++) begin
      words = 0;
      while (words < 4000) begin
        stream = lane_streams[l][random.range(0, 5)];
        seg = stream.take(workload_size());
        send(l, seg);
        words += seg.word_count + 1;
      end
    end
    for (int l = 0; l < 4; l++) begin
      wait_sent(l);
      $display("PROGRESS lane %0d offered its last word at cycle %0d, %0d words so far", l, cycle, words_in[l]);
    end
    wait_quiet();
    measure = 0;
    for (int l = 0; l < 4; l++) begin
      if (charge[l] > max_idle) max_idle = charge[l];
    end
    $display("FIGURE max_idle_per_segment %0d", max_idle);
    $display("FIGURE payload_latency_cycles %0d", max_latency);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    if (max_idle > 1) fail($sformatf("a segment was charged %0d idle cycles, more than one", max_idle));
    if (max_latency != LATENCY) fail($sformatf("largest payload latency %0d cycles, expected %0d", max_latency, LATENCY));
    strict_ready = 0;

    phase("entries after the workload");
    for (int l = 0; l < 4; l++) entry_read(l, lane_streams[l][l].conn);
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor rate of one lane into the queue and of two lanes with full queues, and a command that times out

  // Wait out the 1000 cycles after the first descriptor of the measured lane
  task automatic wait_link_window(int limit_cycles);
    longint limit = cycle + limit_cycles;
    while ((link_start == 0 || cycle <= link_start + 1000) && !finishing) begin
      @(posedge core_clk);
      if (link_start == 0 && cycle > limit) begin
        fail($sformatf("no descriptor of lane %0d within %0d cycles", link_lane, limit_cycles));
        break;
      end
    end
  endtask

  task automatic test_descriptor_rate();
    connection_stream busy0;
    connection_stream busy1;
    connection_stream idle0;
    connection_stream idle2;
    connection_stream link_streams[4];
    int slowest;
    int outcome;
    start_up();

    phase("setup");
    busy0 = add_stream(0, 5, PROTOCOL_TLS);
    busy0.shortest = 32;
    busy0.longest = 32;
    busy1 = add_stream(1, 9, PROTOCOL_NVME);
    busy1.shortest = 48;
    busy1.longest = 48;
    idle0 = add_stream(0, 7, PROTOCOL_NVME);
    idle2 = add_stream(2, 3, PROTOCOL_ISCSI);
    setup_stream(busy0);
    setup_stream(busy1);
    setup_stream(idle0);
    setup_stream(idle2);
    link_streams[0] = busy0;
    for (int l = 1; l < 4; l++) begin
      link_streams[l] = add_stream(l, 11, PROTOCOL_TLS);
      link_streams[l].shortest = 32;
      link_streams[l].longest = 32;
      setup_stream(link_streams[l]);
    end
    send(2, idle2.take(700));
    wait_quiet();

    // Records of 32 bytes ask a lane for a descriptor every cycle, twice what its link to the queue carries.
    // The FIFOs start empty and the port stays ready, so the link alone sets the pace. Every lane is
    // measured, because each has its own FIFO.
    slowest = 1000;
    for (int l = 0; l < 4; l++) begin
      phase($sformatf("link rate of lane %0d from empty FIFOs", l));
      link_lane = l;
      link_start = 0;
      link_count = 0;
      link_armed = 1;
      for (int i = 0; i < 24; i++) send(l, link_streams[l].take(1024));
      wait_link_window(5000);
      link_armed = 0;
      $display("PROGRESS lane %0d sent %0d descriptors in the 1000 cycles after its first one", l, link_count);
      if (link_count < 500) fail($sformatf("%0d descriptors of lane %0d in the 1000 cycles after its first one", link_count, l));
      if (lane_sent(l)) fail($sformatf("stimulus: lane %0d ran out of words during the link window", l));
      if (link_count < slowest) slowest = link_count;
      wait_quiet();
      entry_read(l, link_streams[l].conn);
    end
    $display("FIGURE lane_desc_per_kilocycle %0d", slowest);

    // Stall the port behind three descriptors of lane 0, which fill the descriptor slice and the queue's
    // output register. The queue must still load lane 1's first descriptor into the register between its
    // mux levels, or the rate window below starts with a gap.
    phase("three descriptors into the stalled port");
    desc_hold = 1;
    send(0, busy0.take(96));
    wait_sent(0);
    wait_cycles(40);
    $display("PROGRESS lane 0 holds %0d descriptors behind the stalled port", models[0].descriptors.size());
    if (models[0].descriptors.size() != 3) fail("stimulus: lane 0 does not hold exactly three descriptors");

    phase("fill the queues of lanes 1 and 0");
    for (int i = 0; i < 40; i++) send(1, busy1.take(1008));
    wait_cycles(40);
    for (int i = 0; i < 24; i++) send(0, busy0.take(1024));
    wait_stalled(0, 200);
    wait_stalled(1, 200);
    for (int l = 0; l < 2; l++) begin
      $display("PROGRESS lane %0d stalled with %0d descriptors outstanding", l, models[l].descriptors.size());
      if (models[l].descriptors.size() < QUEUE_DEPTH) begin
        fail($sformatf("lane %0d stalled with %0d descriptors, fewer than the queue's %0d", l,
                       models[l].descriptors.size(), QUEUE_DEPTH));
      end
    end

    phase("lane 0 setup while lane 0 is stalled");
    command(OP_SETUP, 0, 7, 32'h1234_5678, PROTOCOL_TLS, 0, 0, outcome, 4000);
    if (outcome != OUTCOME_TIMEOUT) fail($sformatf("setup on the stalled lane ended with outcome %0d, expected timeout", outcome));
    entry_read(2, 3);
    if (stall_run[0] < 1000 || stall_run[1] < 1000) fail("lanes 0 and 1 did not stay stalled through the command");

    phase("descriptor rate");
    rate_armed = 1;
    rate_start = 0;
    rate_count = 0;
    desc_hold = 0;
    while (rate_start == 0 || cycle < rate_start + 1000) @(posedge core_clk);
    rate_armed = 0;
    $display("FIGURE desc_per_kilocycle %0d", rate_count);
    if (rate_count < 1000) fail($sformatf("%0d descriptors in the 1000 cycles after desc_ready rose", rate_count));
    if (models[0].descriptors.size() == 0 || models[1].descriptors.size() == 0) begin
      fail("a busy lane ran dry during the rate window");
    end
    $display("PROGRESS lane 0 sent %0d and lane 1 sent %0d descriptors", lane_descriptors_out[0], lane_descriptors_out[1]);
    wait_quiet();

    // Hold each FIFO full while its lane offers the next descriptor
    phase("fill the queues of lanes 2 and 3");
    desc_hold = 1;
    for (int i = 0; i < 6; i++) begin
      for (int l = 2; l < 4; l++) send(l, link_streams[l].take(1024));
    end
    wait_stalled(2, 200);
    wait_stalled(3, 200);
    for (int l = 2; l < 4; l++) begin
      $display("PROGRESS lane %0d stalled with %0d descriptors outstanding", l, models[l].descriptors.size());
      if (models[l].descriptors.size() < QUEUE_DEPTH) begin
        fail($sformatf("lane %0d stalled with %0d descriptors, fewer than the queue's %0d", l,
                       models[l].descriptors.size(), QUEUE_DEPTH));
      end
    end
    desc_hold = 0;
    wait_quiet();

    phase("entries");
    entry_read(0, 7);
    entry_read(0, 5);
    entry_read(1, 9);
    entry_read(2, 3);
    entry_read(2, 11);
    entry_read(3, 11);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence check rows, lengths and word counts

  task automatic test_sequence();
    connection_stream stream;
    connection_stream other;
    segment seg;
    segment first;
    bit [31:0] expected;
    start_up();
    exact_timing = 4'hf;

    phase("retransmission");
    stream = add_stream(0, 10, PROTOCOL_TLS);
    stream.shortest = 100;
    stream.longest = 400;
    setup_stream(stream);
    first = stream.take(300);
    send(0, first);
    send(0, stream.take(200));
    send(0, first.copy());
    seg = stream.take(150);
    send(0, seg);
    send(0, seg.copy());
    send(0, stream.take(250));
    wait_quiet();
    entry_read(0, 10);

    phase("overlap");
    stream = add_stream(1, 20, PROTOCOL_NVME);
    stream.shortest = 64;
    stream.longest = 300;
    setup_stream(stream);
    send(1, stream.take(500));
    send(1, overlap(stream, stream.next_seq - 10, 100));
    send(1, stream.take(300));
    wait_quiet();
    entry_read(1, 20);
    resync_stream(stream);
    send(1, stream.take(400));
    wait_quiet();
    entry_read(1, 20);

    phase("gap");
    stream = add_stream(2, 30, PROTOCOL_ISCSI, 1, 0);
    stream.shortest = 100;
    stream.longest = 600;
    setup_stream(stream);
    send(2, stream.take(700));
    send(2, stream.stray(stream.next_seq + 100, 200));
    send(2, stream.take(300));
    wait_quiet();
    entry_read(2, 30);
    resync_stream(stream);
    send(2, stream.take(900));
    wait_quiet();
    entry_read(2, 30);

    phase("bad checksum");
    stream = add_stream(3, 40, PROTOCOL_TLS);
    stream.shortest = 64;
    stream.longest = 200;
    setup_stream(stream);
    seg = stream.take(400);
    seg.csum_ok = 0;
    send(3, seg);
    void'(stream.rewind_to(seg.seq));
    seg = stream.stray(stream.next_seq + 50, 80);
    seg.csum_ok = 0;
    send(3, seg);
    send(3, stream.take(400));
    send(3, stream.take(100));
    wait_quiet();
    entry_read(3, 40);

    phase("verdict boundaries");
    stream = add_stream(3, 41, PROTOCOL_NVME);
    stream.shortest = 64;
    stream.longest = 300;
    setup_stream(stream);
    send(3, stream.take(300));
    send(3, stream.stray(stream.next_seq - 32'h8000_0000, 100));
    send(3, stream.stray(stream.next_seq - 100, 100));
    send(3, stream.take(200));
    wait_quiet();
    entry_read(3, 41);
    send(3, overlap(stream, stream.next_seq - 99, 100));
    wait_quiet();
    entry_read(3, 41);
    resync_stream(stream);
    send(3, stream.take(200));
    send(3, stream.stray(stream.next_seq + 32'h7fff_ffff, 50));
    wait_quiet();
    entry_read(3, 41);
    resync_stream(stream);
    send(3, stream.take(250));
    wait_quiet();
    entry_read(3, 41);

    phase("sequence wrap");
    stream = add_stream(0, 50, PROTOCOL_NVME);
    stream.shortest = 100;
    stream.longest = 300;
    stream.next_seq = 32'hffff_fd44;
    setup_stream(stream);
    first = stream.take(300);
    send(0, first);
    for (int i = 0; i < 4; i++) send(0, stream.take(300));
    send(0, first.copy());
    send(0, stream.take(64));
    wait_quiet();
    entry_read(0, 50);
    other = add_stream(1, 51, PROTOCOL_TLS);
    other.shortest = 64;
    other.longest = 200;
    other.next_seq = 32'hffff_fffd;
    setup_stream(other);
    for (int i = 0; i < 3; i++) send(1, other.take(97));
    send(1, other.stray(other.next_seq + 10, 40));
    wait_quiet();
    entry_read(1, 51);
    resync_stream(other);
    send(1, other.take(200));
    wait_quiet();
    entry_read(1, 51);

    phase("lengths 1 and 65535");
    stream = add_stream(1, 60, PROTOCOL_TLS);
    stream.shortest = 40;
    stream.longest = 80;
    setup_stream(stream);
    for (int i = 0; i < 90; i++) send(1, stream.take(1));
    other = add_stream(2, 61, PROTOCOL_NVME);
    other.shortest = 200;
    other.longest = 3000;
    setup_stream(other);
    send(2, other.take(65535));
    send(2, other.take(1));
    wait_quiet();
    entry_read(1, 60);
    entry_read(2, 61);

    phase("word count and length disagree");
    for (int c = 70; c < 74; c++) begin
      stream = add_stream(3, c, PROTOCOL_TLS);
      stream.shortest = 3000;
      stream.longest = 3000;
      setup_stream(stream);
      send(3, stream.take(1000));
    end
    seg = lane_streams[3][lane_streams[3].size() - 4].take(600);
    seg.word_count = 17;
    send(3, seg);
    seg = lane_streams[3][lane_streams[3].size() - 3].take(600);
    seg.word_count = 21;
    send(3, seg);
    stream = lane_streams[3][lane_streams[3].size() - 2];
    seg = stream.stray(stream.next_seq, 0);
    seg.word_count = 1;
    send(3, seg);
    stream = lane_streams[3][lane_streams[3].size() - 1];
    send(3, stream.stray(stream.next_seq + 40, 60));
    seg = stream.take(600);
    seg.word_count = 16;
    send(3, seg);
    wait_quiet();
    for (int i = 4; i > 0; i--) begin
      stream = lane_streams[3][lane_streams[3].size() - i];
      send(3, stream.take(300));
    end
    wait_quiet();
    for (int i = 4; i > 0; i--) begin
      stream = lane_streams[3][lane_streams[3].size() - i];
      entry_read(3, stream.conn);
      resync_stream(stream);
      send(3, stream.take(200));
    end
    wait_quiet();
    for (int i = 4; i > 0; i--) entry_read(3, lane_streams[3][lane_streams[3].size() - i].conn);

    phase("sop inside an open segment");
    stream = add_stream(0, 80, PROTOCOL_TLS);
    stream.shortest = 3000;
    stream.longest = 3000;
    setup_stream(stream);
    send(0, stream.take(1000));
    seg = stream.take(600);
    seg.word_count = 10;
    seg.no_eop = 1;
    send(0, seg);
    send(0, stream.take(300));
    other = add_stream(0, 81, PROTOCOL_TLS);
    other.shortest = 3000;
    other.longest = 3000;
    setup_stream(other);
    stream = add_stream(0, 82, PROTOCOL_NVME);
    setup_stream(stream);
    send(0, other.take(1000));
    seg = other.take(600);
    seg.word_count = 10;
    seg.no_eop = 1;
    send(0, seg);
    send(0, stream.take(500));
    wait_quiet();
    entry_read(0, 80);
    entry_read(0, 81);
    entry_read(0, 82);

    phase("open segment closed by a sop of the same connection, on every lane");
    for (int l = 0; l < 4; l++) begin
      for (int v = 0; v < 3; v++) begin
        stream = add_stream(l, 110 + 4 * v + l, PROTOCOL_TLS);
        stream.shortest = 3000;
        stream.longest = 3000;
        setup_stream(stream);
        first = stream.take(1000);
        send(l, first);
        seg = stream.take(600);
        seg.word_count = 10;
        seg.no_eop = 1;
        send(l, seg);

        // Follow in order, with a bad checksum, or as a retransmission
        case (v)
          0: send(l, stream.take(300));
          1: begin
            seg = stream.take(300);
            seg.csum_ok = 0;
            send(l, seg);
          end
          default: send(l, first.copy());
        endcase
      end

      // Framing error in a one-word segment, then a bad checksum one idle cycle behind it
      stream = add_stream(l, 122 + l, PROTOCOL_TLS);
      setup_stream(stream);
      stream.tls_record(15);
      stream.body(100);
      send(l, stream.take(30));
      seg = stream.take(40);
      seg.csum_ok = 0;
      send(l, seg);
    end
    wait_quiet();
    for (int l = 0; l < 4; l++) begin
      for (int i = 4; i > 0; i--) begin
        stream = lane_streams[l][lane_streams[l].size() - i];
        entry_read(l, stream.conn);
        resync_stream(stream);
        send(l, stream.take(200));
      end
    end
    wait_quiet();
    for (int l = 0; l < 4; l++) begin
      for (int i = 4; i > 0; i--) entry_read(l, lane_streams[l][lane_streams[l].size() - i].conn);
    end

    phase("protocol none");
    stream = add_stream(2, 90, PROTOCOL_NONE);
    setup_stream(stream);
    send(2, stream.stray(stream.next_seq, 300));
    wait_quiet();
    entry_read(2, 90);
    resync(2, 90, 32'h0bad_cafe);
    send(2, stream.stray(32'h0bad_cafe, 100));
    wait_quiet();
    entry_read(2, 90);

    if ($value$plusargs("cases=%s", case_folder)) run_cases();
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases of tests/cases on the lanes in turn

  // Run one case on one lane and judge the lane's outcome against the case's expectations
  task automatic run_case(case_file c, int l, output bit passed);
    case_result results[$];
    int first_number;
    bit timed;
    int faults;
    int checked;
    string revision;
    revision = models[l].revision_b ? "B" : "A";
    phase($sformatf("case %s on lane %0d, revision %s", c.path, l, revision));

    // Set up every connection of the case
    foreach (c.connections[conn]) setup(l, conn, c.connections[conn].start_seq, c.connections[conn].protocol);
    wait_quiet();

    // Send the segments one idle cycle apart, or further where the case says
    first_number = models[l].segment_count + 1;
    descriptors_noted[l] = models[l].descriptor_count;
    descriptor_segments[l].delete();
    case_outcomes[l].delete();
    // Hold the lane to its exact latency, and rxi_ready low only after an eop, unless the case's records
    // stall it on its descriptor link or with two starts in a word
    timed = exact_timing[l];
    exact_timing[l] = !c.stalls;
    strict_ready[l] = !c.stalls;
    recording[l] = 1;
    foreach (c.segments[i]) begin
      if (c.segments[i].idle_before > 0) traffic.push_idle(l, c.segments[i].idle_before + 1);
      send(l, c.segments[i].stimulus());
    end
    wait_quiet();
    recording[l] = 0;
    exact_timing[l] = timed;
    strict_ready[l] = 0;

    // Judge the words and descriptors that the lane gave, and the model's entries, which the reads below check
    foreach (c.segments[i]) results.push_back(case_outcome(l, first_number + i));
    faults = judge_case(c, revision, results, checked);
    foreach (c.connections[conn]) entry_read(l, conn);
    passed = faults == 0;
    if (!passed) fail($sformatf("case %s revision %s on lane %0d: %0d outcomes differ", c.path, revision, l, faults));
    else $display("PROGRESS case %s revision %s on lane %0d: %0d segments, %0d outcomes as expected", c.path, revision, l,
                  c.segments.size(), checked);
  endtask

  task automatic run_cases();
    string paths[$];
    int passed;
    bit case_passed;
    passed = 0;
    if (!read_case_index(case_folder, paths) || paths.size() == 0) begin
      fail($sformatf("no case index in %s", case_folder));
      return;
    end
    foreach (paths[i]) begin
      case_file c = new(paths[i]);
      if (!c.read()) begin
        fail($sformatf("case %s: %s", paths[i], c.error));
        continue;
      end
      run_case(c, i % 4, case_passed);
      if (case_passed) passed++;
    end
    $display("FIGURE cases_passed %0d", passed);
    $display("FIGURE cases_run %0d", paths.size());
  endtask

  task automatic test_cases();
    void'($value$plusargs("cases=%s", case_folder));
    start_up();
    run_cases();
  endtask

  // ---------------------------------------------------------------------------
  // Headers cut by a segment's end at every offset

  task automatic test_split_headers();
    connection_stream streams[5];
    int lanes[5];
    int cuts[9];
    lanes = '{0, 1, 2, 3, 3};
    cuts = '{1, 4, 5, 8, 21, 22, 23, 30, 47};
    start_up();
    exact_timing = 4'h7;

    phase("setup");
    streams[0] = add_stream(0, 11, PROTOCOL_TLS);
    streams[1] = add_stream(1, 22, PROTOCOL_NVME);
    streams[2] = add_stream(2, 33, PROTOCOL_ISCSI, 1, 1);
    streams[3] = add_stream(3, 44, PROTOCOL_ISCSI);
    streams[4] = add_stream(3, 45, PROTOCOL_NVME);
    for (int i = 0; i < 5; i++) begin
      streams[i].shortest = 64;
      streams[i].longest = 250;
    end
    streams[4].shortest = 24;
    streams[4].longest = 47;
    for (int i = 0; i < 5; i++) setup_stream(streams[i]);

    phase("every offset, segments back to back");
    for (int k = 1; k <= 47; k++) begin
      for (int i = 0; i < 5; i++) send(lanes[i], streams[i].take_into_next(k));
    end
    for (int i = 0; i < 5; i++) send(lanes[i], streams[i].take_into_next(0));
    wait_quiet();
    for (int i = 0; i < 5; i++) entry_read(lanes[i], streams[i].conn);

    phase("entries of cut headers");
    foreach (cuts[j]) begin
      for (int i = 0; i < 5; i++) send(lanes[i], streams[i].take_into_next(cuts[j]));
      wait_quiet();
      for (int i = 0; i < 5; i++) entry_read(lanes[i], streams[i].conn);
    end

    phase("cut header across a retransmission and a bad checksum");
    for (int i = 0; i < 3; i++) begin
      segment cut;
      segment bad;
      cut = streams[i].take_into_next(3 + 10 * i);
      send(lanes[i], cut);
      send(lanes[i], cut.copy());
      bad = streams[i].take(40);
      bad.csum_ok = 0;
      send(lanes[i], bad);
      void'(streams[i].rewind_to(bad.seq));
      send(lanes[i], streams[i].take(90));
    end
    wait_quiet();
    for (int i = 0; i < 5; i++) entry_read(lanes[i], streams[i].conn);

    phase("NVMe-TCP lengths with every bit set");
    long_nvme_headers();
  endtask

  // Only NVMe-TCP gives lengths past 24 bits. Each record is sent as its header and a little of its body, and
  // the connection is then resynced, so every bit of the length reaches the descriptor and the entry.
  task automatic long_nvme_headers();
    connection_stream stream;
    bit [31:0] lengths[4];
    lengths = '{32'h5555_5555, 32'haaaa_aaaa, 32'hffff_ffff, 32'h0100_0018};
    stream = add_stream(1, 90, PROTOCOL_NVME);
    setup_stream(stream);
    foreach (lengths[i]) begin
      stream.note_start();
      stream.pending.push_back(8'h05);
      stream.pending.push_back(8'h00);
      stream.pending.push_back(8'd24);
      stream.pending.push_back(8'h00);
      for (int b = 0; b < 4; b++) stream.pending.push_back(lengths[i][8 * b +: 8]);
      stream.body(92);
      send(1, stream.take(100));
      wait_quiet();
      entry_read(1, stream.conn);
      resync_stream(stream);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Records shorter than a word, and framing errors

  task automatic test_dense_records();
    connection_stream streams[6];
    int lanes[6];
    connection_stream stream;
    segment seg;
    int count;
    lanes = '{0, 1, 2, 2, 3, 3};
    start_up();

    phase("setup");
    streams[0] = add_stream(0, 12, PROTOCOL_NVME);
    streams[0].shortest = 24;
    streams[0].longest = 24;
    streams[1] = add_stream(1, 13, PROTOCOL_TLS);
    streams[1].shortest = 21;
    streams[1].longest = 22;
    streams[2] = add_stream(2, 14, PROTOCOL_NVME);
    streams[2].shortest = 24;
    streams[2].longest = 31;
    streams[3] = add_stream(2, 18, PROTOCOL_TLS);
    streams[3].shortest = 21;
    streams[3].longest = 30;
    streams[4] = add_stream(3, 19, PROTOCOL_ISCSI);
    streams[4].shortest = 48;
    streams[4].longest = 48;
    streams[5] = add_stream(3, 20, PROTOCOL_TLS);
    streams[5].shortest = 22;
    streams[5].longest = 22;
    for (int i = 0; i < 6; i++) setup_stream(streams[i]);

    phase("two starts in a word");
    for (int n = 0; n < 100; n++) begin
      for (int i = 0; i < 6; i++) begin
        count = (n % 5 == 0) ? random.range(1, 32) : random.range(1, 300);
        send(lanes[i], streams[i].take(count));
      end
    end
    wait_quiet();
    for (int i = 0; i < 6; i++) entry_read(lanes[i], streams[i].conn);

    phase("framing error inside one word");
    stream = add_stream(2, 100, PROTOCOL_TLS);
    setup_stream(stream);
    stream.tls_record(40);
    stream.tls_record(50);
    stream.tls_record(20);
    stream.body(100);
    send(2, stream.take(210));
    send(2, stream.take(64));
    wait_quiet();
    entry_read(2, 100);

    phase("framing error across a word boundary");
    stream = add_stream(2, 101, PROTOCOL_NVME);
    setup_stream(stream);
    stream.nvme_record(60);
    stream.nvme_record(23);
    stream.body(100);
    send(2, stream.take(183));
    wait_quiet();
    entry_read(2, 101);

    phase("framing error across a segment boundary");
    stream = add_stream(2, 102, PROTOCOL_TLS);
    setup_stream(stream);
    stream.tls_record(50);
    stream.tls_record(15);
    stream.body(60);
    send(2, stream.take(52));
    send(2, stream.take(73));
    wait_quiet();
    entry_read(2, 102);

    phase("framing error in a last word, then the next segment");
    stream = add_stream(1, 103, PROTOCOL_NVME);
    setup_stream(stream);
    stream.nvme_record(64);
    stream.nvme_record(0);
    stream.body(200);
    send(1, stream.take(82));
    send(1, stream.take(100));
    framing_in_short_segments();
    wait_quiet();
    entry_read(1, 103);
    entry_read(1, 104);
    entry_read(1, 105);

    starts_at_every_byte();
    short_framing_records();

    // The source may drop rxi_valid between the words of a segment. Runs without a core reset only, because
    // the reset's flush takes an idle cycle for the end of a segment.
    phase("idle cycles between the words of a segment");
    for (int n = 0; n < 12; n++) begin
      for (int i = 0; i < 6; i++) begin
        seg = streams[i].take(random.range(33, 200));
        seg.idle_inside = 1 + n % 3;
        send(lanes[i], seg);
      end
    end
    wait_quiet();
    for (int i = 0; i < 6; i++) entry_read(lanes[i], streams[i].conn);
  endtask

  // Records below the smallest length must not hold the lane as a second start in their word would. The
  // short record starts at every byte whose length field the lane resolves ahead, 7 bytes before a word to
  // 10 bytes into it, behind a record long enough to hold no start of its own in the word.
  task automatic short_framing_records();
    connection_stream streams[4][2];
    int offsets[18];
    offsets = '{25, 26, 27, 28, 29, 30, 31, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    phase("framing errors that fit in a word, with exact latency");
    exact_timing = 4'hf;
    for (int l = 0; l < 4; l++) begin
      streams[l][0] = add_stream(l, 140 + l, PROTOCOL_TLS);
      streams[l][1] = add_stream(l, 144 + l, PROTOCOL_NVME);
      for (int k = 0; k < 2; k++) setup_stream(streams[l][k]);
    end
    foreach (offsets[i]) begin
      for (int l = 0; l < 4; l++) begin
        streams[l][0].tls_record(32 + offsets[i]);
        streams[l][0].tls_record(15);
        streams[l][1].nvme_record(32 + offsets[i]);
        streams[l][1].nvme_record(16);
        for (int k = 0; k < 2; k++) begin
          streams[l][k].body(40);
          send(l, streams[l][k].take(128));
        end
      end
      wait_quiet();
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) resync_stream(streams[l][k]);
      end
    end
    for (int l = 0; l < 4; l++) entry_read(l, streams[l][0].conn);
    exact_timing = 0;
  endtask

  // Records of 33 bytes move the start one byte on in every word, so each header meets each word end
  task automatic starts_at_every_byte();
    connection_stream streams[4][2];
    phase("record starts at every byte of a word");
    for (int l = 0; l < 4; l++) begin
      streams[l][0] = add_stream(l, 130 + l, PROTOCOL_TLS);
      streams[l][1] = add_stream(l, 134 + l, PROTOCOL_NVME);
      for (int k = 0; k < 2; k++) begin
        setup_stream(streams[l][k]);
        for (int r = 0; r < 34; r++) begin
          if (k == 0) streams[l][k].tls_record(33);
          else streams[l][k].nvme_record(33);
        end
      end
    end
    for (int n = 0; n < 6; n++) begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 2; k++) send(l, streams[l][k].take(n == 0 ? 97 : 192));
      end
    end
    wait_quiet();
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 2; k++) entry_read(l, streams[l][k].conn);
    end
  endtask

  task automatic framing_in_short_segments();
    connection_stream stream;
    stream = add_stream(1, 104, PROTOCOL_TLS);
    setup_stream(stream);
    stream.tls_record(15);
    stream.body(100);
    send(1, stream.take(30));
    send(1, stream.take(40));
    stream = add_stream(1, 105, PROTOCOL_TLS);
    setup_stream(stream);
    stream.tls_record(21);
    stream.tls_record(20);
    stream.body(100);
    send(1, stream.take(90));
  endtask

  // ---------------------------------------------------------------------------
  // One-word segments at full rate, with and without stalls

  task automatic short_burst(int l, connection_stream streams[$], int count, bit full_words);
    for (int n = 0; n < count; n++) begin
      send(l, streams[n % streams.size()].take(full_words ? 32 : random.range(1, 32)));
    end
  endtask

  task automatic test_short_segments();
    connection_stream groups[4][$];
    connection_stream stream;
    int conn;
    start_up();

    phase("setup");
    conn = 1;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < l + 1; c++) begin
        stream = add_stream(l, conn, (conn % 3) + 1);
        stream.shortest = 64;
        stream.longest = 200;
        setup_stream(stream);
        groups[l].push_back(stream);
        conn++;
      end
    end

    phase("one-word segments, outputs ready");
    strict_ready = 4'hf;
    exact_timing = 4'hf;
    for (int l = 0; l < 4; l++) short_burst(l, groups[l], 150, l == 2);
    wait_quiet();
    strict_ready = 0;
    for (int l = 0; l < 4; l++) entry_read(l, groups[l][0].conn);

    phase("one-word segments, random back-pressure");
    for (int l = 0; l < 4; l++) pay_ready_percent[l] = 50;
    desc_ready_percent = 70;
    for (int l = 0; l < 4; l++) short_burst(l, groups[l], 150, 0);
    wait_quiet();
    for (int l = 0; l < 4; l++) pay_ready_percent[l] = 100;
    desc_ready_percent = 100;
    for (int l = 0; l < 4; l++) begin
      foreach (groups[l][i]) entry_read(l, groups[l][i].conn);
    end

    phase("single-cycle stalls at every phase");
    for (int offset = 1; offset <= 24; offset++) begin
      for (int l = 0; l < 4; l++) begin
        short_burst(l, groups[l], 8, 0);
        pay_stall_cycle[l] = cycle + offset + l;
      end
      wait_quiet();
    end
    for (int l = 0; l < 4; l++) begin
      foreach (groups[l][i]) entry_read(l, groups[l][i].conn);
    end

    phase("descriptor stalls between one-word segments");
    for (int offset = 0; offset < 12; offset++) begin
      for (int l = 0; l < 4; l++) short_burst(l, groups[l], 10, 0);
      wait_cycles(offset + 4);
      exact_timing = 0;
      desc_hold = 1;
      wait_cycles(1 + offset % 3);
      desc_hold = 0;
      wait_quiet();
    end
    for (int l = 0; l < 4; l++) begin
      foreach (groups[l][i]) entry_read(l, groups[l][i].conn);
    end

    exact_timing = 4'hf;
    address_bit_connections();
    commands_under_backpressure();
    framing_under_stalls();
  endtask

  // Connections that differ from one another in a single address bit, so that a stuck bit aliases two entries
  task automatic address_bit_connections();
    connection_stream streams[4][9];
    phase("connections one address bit apart");
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 9; b++) begin
        streams[l][b] = add_stream(l, (b == 0) ? 8'ha5 : 8'ha5 ^ (8'h01 << (b - 1)), (b % 3) + 1);
        streams[l][b].shortest = 64;
        streams[l][b].longest = 200;
        setup_stream(streams[l][b]);
      end
    end
    for (int n = 0; n < 81; n++) begin
      for (int l = 0; l < 4; l++) send(l, streams[l][(n + 2 * l) % 9].take(random.range(1, 96)));
    end
    wait_quiet();
    for (int l = 0; l < 4; l++) begin
      entry_read(l, streams[l][0].conn);
      entry_read(l, streams[l][l + 1].conn);
      entry_read(l, streams[l][8 - l].conn);
    end
  endtask

  // Commands accepted while an end slot waits in a stalled lane. Segments of one to three words put a word
  // in L6, where the payload stall holds it, at every distance behind the end slot.
  task automatic commands_under_backpressure();
    connection_stream spare[4];
    phase("commands among one-word segments under back-pressure");
    for (int l = 0; l < 4; l++) begin
      spare[l] = new(l, 8'(200 + l), PROTOCOL_TLS, random.next(), random);
      setup_stream(spare[l]);
      pay_ready_percent[l] = 30;
    end
    for (int k = 0; k < 16; k++) begin
      for (int l = 0; l < 4; l++) begin
        for (int n = 0; n < 40; n++) send(l, lane_streams[l][n % (l + 1)].take(random.range(1, 96)));
      end
      for (int l = 0; l < 4; l++) entry_read(l, spare[l].conn);
    end
    wait_quiet();
    for (int l = 0; l < 4; l++) pay_ready_percent[l] = 100;
    for (int l = 0; l < 4; l++) entry_read(l, lane_streams[l][0].conn);
  endtask

  // A framing error found in L5 while the lane stalls with another connection's sop in L3. The error is in
  // the second word, so that the first one holds L6 for the stall. Four words ahead fill the payload slice,
  // so that a stall of four cycles at the port reaches the lane.
  task automatic framing_under_stalls();
    connection_stream faulty[4];
    phase("framing errors under single-cycle stalls");
    for (int l = 0; l < 4; l++) begin
      faulty[l] = new(l, 8'(40 + l), PROTOCOL_TLS, random.next(), random);
      setup_stream(faulty[l]);
    end
    pay_stall_length = 4;
    for (int offset = 1; offset <= 16; offset++) begin
      for (int l = 0; l < 4; l++) begin
        send(l, lane_streams[l][0].take(128));
        faulty[l].tls_record(33);
        faulty[l].tls_record(15);
        faulty[l].body(40);
        send(l, faulty[l].take(60));
        send(l, lane_streams[l][0].take(random.range(1, 32)));
        send(l, lane_streams[l][0].take(random.range(1, 32)));
        pay_stall_cycle[l] = cycle + offset + l;
      end
      wait_quiet();
      for (int l = 0; l < 4; l++) resync_stream(faulty[l]);
    end
    pay_stall_length = 1;
    for (int l = 0; l < 4; l++) begin
      entry_read(l, faulty[l].conn);
      entry_read(l, lane_streams[l][0].conn);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic with faults and back-pressure everywhere

  task automatic test_backpressure();
    connection_stream stream;
    int protocol;
    longint finish_at;
    start_up();

    phase("setup");
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 4; c++) begin
        protocol = random.range(1, 3);
        stream = add_stream(l, random.range(0, 63) * 4 + c, protocol, random.chance(50), random.chance(50));
        stream.shortest = random.chance(30) ? 21 : 64;
        stream.longest = random.range(100, 1500);
        setup_stream(stream);
      end
      pay_ready_percent[l] = random.range(30, 95);
    end
    desc_ready_percent = random.range(40, 90);

    phase("traffic");
    size_low = 1;
    size_high = 1500;
    small_percent = 25;
    retransmit_percent = 6;
    bad_csum_percent = 6;
    gap_percent = 3;
    feeding = 4'hf;
    finish_at = cycle + 7000;
    while (cycle < finish_at && !finishing) begin
      wait_cycles(random.range(100, 400));
      if (random.chance(20)) begin
        desc_hold = 1;
        wait_cycles(random.range(50, 400));
        desc_hold = 0;
      end
      service_connections(4);
      $display("PROGRESS cycle %0d words in %0d %0d %0d %0d, descriptors %0d", cycle, words_in[0], words_in[1],
               words_in[2], words_in[3], descriptors_out);
    end
    stop_feeders();
    service_connections(0);
    wait_quiet();

    phase("entries");
    read_all_entries();
  endtask

  // ---------------------------------------------------------------------------
  // Commands ordered with segments, and one racing a connection's segments

  task automatic test_commands();
    connection_stream stream;
    connection_stream racer;
    segment seg;
    int l;
    int pick;
    int outcome;
    bit [31:0] far;
    start_up();
    exact_timing = 4'hf;

    phase("setup");
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 3; c++) begin
        stream = add_stream(lane, 17 * c + lane + 2, c + 1);
        stream.shortest = 64;
        stream.longest = 400;
        setup_stream(stream);
      end
    end

    phase("commands between segments");
    size_low = 1;
    size_high = 300;
    small_percent = 50;
    feeding = 4'hf;
    for (int n = 0; n < 36; n++) begin
      l = random.range(0, 3);
      pick = random.range(0, lane_streams[l].size() - 1);
      stream = lane_streams[l][pick];
      paused[l][stream.conn] = 1;
      seg = stream.take(random.range(1, 32));
      send(l, seg);
      wait_connection_idle(l, stream.conn);
      case (n % 3)
        0: entry_read(l, stream.conn);
        1: begin
          stream.drop_pending();
          stream.next_seq = random.next();
          setup_stream(stream);
        end
        default: resync_stream(stream);
      endcase
      paused[l][stream.conn] = 0;
    end
    stop_feeders();
    read_all_entries();

    phase("resync racing the connection's segments");
    racer = add_stream(2, 200, PROTOCOL_NVME);
    setup_stream(racer);
    racer.nvme_record(200000);
    send(2, racer.take(100));
    wait_quiet();
    for (int i = 0; i < 40; i++) send(2, racer.take(random.range(1, 300)));
    far = racer.next_seq + 32'h0100_0000;
    models[2].race_conn = 8'(racer.conn);
    models[2].race_armed = 1;
    wait_cycles(30);
    command(OP_RESYNC, 2, racer.conn, far, 0, 0, 0, outcome);
    models[2].race_armed = 0;
    if (outcome != OUTCOME_DONE) fail($sformatf("racing resync ended with outcome %0d", outcome));
    else models[2].resync(8'(racer.conn), far);
    wait_quiet();
    $display("PROGRESS racing resync took effect %0s", race_unparsed_seen[2] ? "among the segments" : "after them");
    entry_read(2, racer.conn);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone

  task automatic core_reset_mid_traffic(real width_ns, connection_stream probe);
    segment seg;
    bit [31:0] data;
    bit error;
    int waits;
    longint asserted;
    wait_cycles(random.range(60, 300));
    #(period_ns * random.range(1, 9) / 10.0);
    phase($sformatf("core reset of %0.1f ns", width_ns));
    feeding = 0;
    core_reset_pulse(width_ns);
    after_core_reset();

    // Offer a word from the first cycle after the reset ends
    seg = probe.take(random.range(1, 100));
    traffic.send_first(3, seg);

    // Access APB in its first cycle after the reset ends
    while (!core_rst_n) @(posedge core_clk);
    apb_access(0, ADDRESS_STATUS, 0, data, error, waits);
    if (error) fail("STATUS read after a core reset answered pslverr");
    if (data[0]) fail("STATUS busy after a core reset with no command");

    wait_cycles(30);
    for (int l = 0; l < 4; l++) wait_sent(l);
    wait_quiet();
    recover_streams();
    entry_read(3, probe.conn);
    void'(probe.rewind_to(models[3].state[probe.conn].expected_seq));
    feeding = 4'hf;
  endtask

  task automatic test_core_reset();
    connection_stream stream;
    connection_stream probe;
    connection_stream filler;
    connection_stream target;
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] word;
    bit error;
    int waits;
    int outcome;
    real widths[6];
    widths = '{40.0, 1.5, 4.0, 8.0, 2.2, 25.0};
    start_up();
    exact_timing = 4'hf;

    phase("setup");
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 3; c++) begin
        stream = add_stream(l, 11 * c + 3 * l + 20, c + 1);
        stream.shortest = 64;
        stream.longest = 800;
        setup_stream(stream);
      end
    end
    probe = new(3, 250, PROTOCOL_TLS, random.next(), random);
    probe.shortest = 64;
    probe.longest = 300;
    setup_stream(probe);
    size_low = 1;
    size_high = 600;
    small_percent = 20;
    feeding = 4'hf;

    foreach (widths[i]) core_reset_mid_traffic(widths[i], probe);

    phase("no replay of a finished command");
    stream = lane_streams[1][0];
    paused[1][stream.conn] = 1;
    wait_connection_idle(1, stream.conn);
    stream.drop_pending();
    stream.next_seq = random.next();
    setup_stream(stream);
    for (int n = 0; n < 6; n++) send(1, stream.take(random.range(40, 300)));
    wait_connection_idle(1, stream.conn);
    wait_cycles(200);
    feeding = 0;
    #(period_ns * 0.3);
    core_reset_pulse(2.0);
    after_core_reset();
    wait_quiet();
    recover_streams();
    entry_read(1, stream.conn);
    paused[1][stream.conn] = 0;

    phase("core reset with a command waiting for its slot");
    filler = add_stream(0, 77, PROTOCOL_TLS);
    filler.shortest = 32;
    filler.longest = 32;
    setup_stream(filler);
    paused[0][filler.conn] = 1;
    target = lane_streams[0][0];
    exact_timing = 0;
    desc_hold = 1;
    for (int n = 0; n < 8; n++) send(0, filler.take(1024));
    wait_stalled(0, 100);
    schedule_core_reset(120.0, 3.0);
    command(OP_SETUP, 0, target.conn, 32'hc0de_0001, PROTOCOL_TLS, 0, 0, outcome);
    after_core_reset();
    if (outcome != OUTCOME_DROPPED) fail($sformatf("command cut by a core reset ended with outcome %0d, expected dropped", outcome));
    begin
      connection_state after = models[0].state[target.conn].copy();
      after.setup(32'hc0de_0001, PROTOCOL_TLS, 0, 0);
      models[0].doubt(8'(target.conn), after);
    end
    desc_hold = 0;
    wait_quiet();
    exact_timing = 4'hf;
    forget_stream(0, filler.conn);
    entry_read(0, target.conn);
    if (models[0].state[target.conn].expected_seq == 32'hc0de_0001) begin
      target.drop_pending();
      target.next_seq = 32'hc0de_0001;
      target.protocol = PROTOCOL_TLS;
      target.header_digest = 0;
      target.data_digest = 0;
    end
    recover_streams();

    phase("registers during a long core reset");
    core_rst_n = 0;
    core_resets++;
    wait_apb_cycles(6);
    read_status(status);
    if (!status[4]) fail("STATUS.core_reset clear while the core is in reset");
    if (status[0]) fail("STATUS busy during a core reset with no command");
    word = command_word(OP_ENTRY_READ, 1, 3, 0, 0, 0);
    apb_write(ADDRESS_CMD, word, 1);
    apb_expect(ADDRESS_CMD, reg_cmd);
    read_status(data);
    if (data[0]) fail("a refused command left STATUS busy");
    #2.5;
    core_rst_n = 1;
    after_core_reset();

    // Start a command in the first APB cycle after the core reset
    @(negedge apb_clk);
    apb_access(1, ADDRESS_CMD, command_word(OP_ENTRY_READ, 3, probe.conn, 0, 0, 0), data, error, waits);
    if (!error) begin
      reg_cmd = command_word(OP_ENTRY_READ, 3, probe.conn, 0, 0, 0);
      do read_status(status); while (status[0] && !finishing);
      if (!status[1] && !status[3]) fail($sformatf("command after the core reset ended with STATUS %08h", status));
    end
    $display("PROGRESS command in the first APB cycle after the core reset: %0s", error ? "refused" : "taken");
    wait_quiet();
    recover_streams();
    for (int k = 0; k < 8; k++) begin
      apb_read(ADDRESS_STATUS, status, 0);
      if (!status[4]) break;
    end
    if (status[4]) fail("STATUS.core_reset still set long after the core reset ended");

    open_segment_at_reset(probe);
    resets_in_test_mode();
    write_back_at_reset();
    first_segment_after_reset();

    phase("entries");
    read_all_entries();
    entry_read(3, probe.conn);
  endtask

  // The locator's reset state names connection 0, so the first segment of a lane after a core reset must
  // still load connection 0's entry. No command may reach the lane between the reset and that segment.
  task automatic first_segment_after_reset();
    connection_stream streams[4];
    connection_stream others[4];
    phase("first segment after a core reset, of connection 0 inside a record");
    feeding = 0;
    wait_quiet();
    for (int l = 0; l < 4; l++) begin
      streams[l] = add_stream(l, 0, l % 3 + 1);
      streams[l].shortest = 600;
      streams[l].longest = 900;
      setup_stream(streams[l]);
      send(l, streams[l].take(100 + 7 * l));
      others[l] = add_stream(l, 1, l % 3 + 1);
      others[l].shortest = 600;
      others[l].longest = 900;
      setup_stream(others[l]);
    end
    wait_quiet();

    // Leave another connection's state in the locator, so that a kept state shows
    for (int l = 0; l < 4; l++) send(l, others[l].take(150 + 5 * l));
    wait_quiet();

    // Let the write-backs age out of the reset's window, so that no entry is in doubt after it
    wait_cycles(2 * COMMIT_WINDOW);
    core_reset_pulse(4.0);
    after_core_reset();
    for (int l = 0; l < 4; l++) begin
      if (!models[l].resolved(0)) fail($sformatf("stimulus: lane %0d conn 0 is in doubt after the reset", l));
      send(l, streams[l].take(300));
    end
    wait_quiet();
    for (int l = 0; l < 4; l++) begin
      entry_read(l, 0);
      entry_read(l, 1);
    end
  endtask

  // A segment that a core reset leaves open at the port, and that its source then gives up
  task automatic open_segment_at_reset(connection_stream probe);
    connection_stream stream;
    segment seg;
    phase("core reset after a segment was left open at the port");
    feeding = 0;
    wait_quiet();
    stream = lane_streams[3][0];
    seg = stream.take(600);
    seg.word_count = 6;
    seg.no_eop = 1;
    send(3, seg);
    wait_sent(3);
    wait_cycles(20);
    core_reset_pulse(3.0);
    after_core_reset();
    wait_cycles(20);

    // The port must hold rx_ready low while the command waits for its lane, even with no segment open
    ready_low_cycles[3] = 0;
    count_ready_low[3] = 1;
    entry_read(3, probe.conn);
    count_ready_low[3] = 0;
    $display("PROGRESS rx_ready of lane 3 low for %0d cycles around an entry read after the reset", ready_low_cycles[3]);
    if (ready_low_cycles[3] == 0) fail("lane 3: rx_ready stayed high while a command waited for the idle lane");
    recover_streams();
  endtask

  // Core resets around a segment's state write-back, landing d edges after edge p, at which the segment's last
  // word is accepted on pay. A follower whose first word is accepted on rx at edge p - 2 reads the state SRAM in
  // the cycle that the write-back would have used.
  task automatic write_back_at_reset();
    connection_stream target;
    connection_stream follower;
    connection_state entry_old;
    connection_state entry_new;
    segment seg;
    longint mark;
    longint last_word;
    int offsets[6];
    bit behind[6];
    bit expect_written;
    bit kept;
    bit advanced;
    string where;
    string outcome;
    offsets = '{-1, 0, 1, 1, 2, 2};
    behind = '{0, 0, 0, 1, 0, 1};

    target = add_stream(2, 140, PROTOCOL_TLS);
    target.shortest = 2000;
    target.longest = 4000;
    setup_stream(target);
    follower = add_stream(2, 141, PROTOCOL_NVME);
    setup_stream(follower);

    feeding = 0;
    foreach (offsets[i]) begin
      where = "at edge p";
      if (offsets[i] > 0) where = $sformatf("at edge p + %0d", offsets[i]);
      if (offsets[i] < 0) where = $sformatf("at edge p - %0d", -offsets[i]);
      if (behind[i]) where = {where, ", behind a read"};
      phase($sformatf("core reset %0s of a segment's end", where));
      wait_quiet();
      wait_cycles(100);
      entry_old = models[2].state[target.conn].copy();

      // Send the segment, and the follower seven cycles behind its last word
      seg = target.take(96);
      if (behind[i]) seg.idle_after = 6;
      mark = cycle;
      send(2, seg);
      if (behind[i]) send(2, follower.take(20));
      @(negedge core_clk);
      while (last_eop_cycle[2] <= mark) @(negedge core_clk);
      last_word = last_eop_cycle[2];
      entry_new = models[2].state[target.conn].copy();

      // Assert the reset so that it lands at edge p + d, with p = last_word + LATENCY
      while (cycle < last_word + LATENCY - 3 + offsets[i]) @(negedge core_clk);
      core_rst_n = 0;
      wait_cycles(3);
      @(negedge core_clk);
      core_rst_n = 1;
      core_resets++;
      after_core_reset();
      if (reset_edge + 2 != last_word + LATENCY + offsets[i]) begin
        fail($sformatf("stimulus: reset lands %0d cycles after the last word's rx edge, expected %0d", reset_edge + 2 - last_word,
                       LATENCY + offsets[i]));
      end
      if (behind[i] && last_sop_cycle[2][follower.conn] != last_word + 7) begin
        fail($sformatf("stimulus: follower accepted %0d cycles after the last word, expected 7",
                       last_sop_cycle[2][follower.conn] - last_word));
      end

      // Read the entry and hold it to the rule
      wait_quiet();
      entry_read(2, target.conn);
      kept = entry_old.agrees(reg_entry);
      advanced = entry_new.agrees(reg_entry);
      expect_written = offsets[i] >= 2 || (offsets[i] == 1 && !behind[i]);
      outcome = "torn";
      if (kept) outcome = "kept";
      if (advanced) outcome = "advanced";
      $display("PROGRESS entry %0s by a reset %0s", outcome, where);
      if (!kept && !advanced) begin
        fail($sformatf("lane 2 conn %0d: entry is neither the old nor the new value", target.conn));
      end else if (advanced && !expect_written) begin
        fail($sformatf("lane 2 conn %0d: entry advanced, but a reset %0s cancels the write-back", target.conn, where));
      end else if (!advanced && expect_written) begin
        fail($sformatf("lane 2 conn %0d: entry kept, but the write-back lands before a reset %0s", target.conn, where));
      end
      recover_streams();
    end
  endtask

  // With test_mode high the reset inputs bypass their synchronizers
  task automatic resets_in_test_mode();
    bit [31:0] status;
    phase("core reset in test mode");
    feeding = 0;
    wait_quiet();
    test_mode = 1;
    @(negedge core_clk);
    core_rst_n = 0;
    core_resets++;
    @(posedge core_clk);
    #(period_ns / 4.0);
    if (rx_ready !== 4'b0000) fail($sformatf("rx_ready %04b one edge into a core reset in test mode", rx_ready));
    wait_cycles(3);
    @(negedge core_clk);
    core_rst_n = 1;
    after_core_reset();

    // Leave test mode only once the synchronizer has seen the release, or the reset would return
    wait_cycles(4);
    test_mode = 0;
    wait_cycles(10);
    for (int l = 0; l < 4; l++) send(l, lane_streams[l][0].take(random.range(1, 300)));
    wait_quiet();
    read_status(status);
    if (status[4]) fail("STATUS.core_reset still set after a core reset in test mode");
    recover_streams();
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone

  // Access APB in the first cycle after its reset, and accept a refusal or a wait but never a lost write
  task automatic apb_first_access(bit [31:0] value);
    bit [31:0] data;
    bit error;
    int waits;
    apb_wait_allowed = 1;
    apb_access(1, ADDRESS_CMD_SEQ, value, data, error, waits);
    apb_wait_allowed = 0;
    wait_apb_cycles(4);
    apb_read(ADDRESS_CMD_SEQ, data, 0);
    if (!error && data !== value) fail($sformatf("CMD_SEQ write in the first cycle after the APB reset was lost: read %08h", data));
    if (error && data !== 32'h0) fail($sformatf("CMD_SEQ write refused after the APB reset but read %08h", data));
    $display("PROGRESS first access after the APB reset: %0s, %0d wait states", error ? "refused" : "taken", waits);
    reg_cmd_seq = data;
  endtask

  task automatic apb_reset_then_access(real width_ns);
    bit [31:0] status;
    @(posedge apb_clk);
    #(10.0 - width_ns / 2.0);
    apb_reset_pulse(width_ns);
    apb_first_access(random.next());
    read_status(status);
    if (status[3:0] != 0) fail($sformatf("STATUS %08h after an APB reset", status));
    apb_expect(ADDRESS_CMD, 0);
  endtask

  // Wait for an APB edge that falls the given fraction of a core period after a core edge. The phase moves
  // by 0.375 of a core period every APB cycle, so one of the next eight edges is within 0.13 of it.
  task automatic align_apb_phase(real fraction);
    real offset;
    forever begin
      @(posedge apb_clk);
      offset = ($realtime - period_ns / 2.0) / period_ns;
      offset = offset - $floor(offset);
      if (offset >= fraction && offset < fraction + 0.13) break;
    end
  endtask

  // Cut a setup with an APB reset in the access phase of its CMD write. A segment of the given number of words
  // on the same lane, sent as the reset asserts, moves the lane's slot for the command against the request's fall.
  task automatic command_cut_by_apb_reset(int l, connection_stream target, connection_stream busy, int words, real phase,
                                          real delay_ns);
    bit [31:0] start;
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] word;
    bit error;
    int waits;
    connection_state after;
    start = random.next();
    after = models[l].state[target.conn].copy();
    after.setup(start, target.protocol, 0, 0);
    align_apb_phase(phase);
    apb_write(ADDRESS_CMD_SEQ, start, 0);
    word = command_word(OP_SETUP, l, target.conn, target.protocol, 0, 0);

    // Write CMD while the reset process waits for its access phase
    apb_cut_lane = l;
    apb_cut_segment = busy.take(32 * words);
    apb_cut_delay = delay_ns;
    apb_cut_armed = 1;
    apb_wait_allowed = 1;
    apb_access(1, ADDRESS_CMD, word, data, error, waits);
    apb_wait_allowed = 0;
    if (error) fail($sformatf("CMD write cut by the APB reset answered pslverr after %0d wait states", waits));
    while (apb_cut_armed) @(posedge apb_clk);
    models[l].doubt(8'(target.conn), after);

    // Let a command that completed after the reset finish, then settle the entry
    wait_apb_cycles(4);
    do read_status(status); while (status[0] && !finishing);
    wait_quiet();
    entry_read(l, target.conn);
    $display("PROGRESS setup cut by the APB reset %0.0f ns into its write, behind %0d words at phase %0.2f: %0d wait states, %0s",
             delay_ns, words, phase, waits, models[l].state[target.conn].expected_seq == start ? "ran" : "cancelled");
  endtask

  task automatic test_apb_reset();
    connection_stream stream;
    connection_stream filler;
    connection_stream target;
    connection_stream fresh;
    connection_stream watched;
    bit [31:0] status;
    int outcome;
    start_up();
    exact_timing = 4'hf;

    phase("setup");
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 3; c++) begin
        stream = add_stream(l, 13 * c + 5 * l + 30, c + 1);
        stream.shortest = 64;
        stream.longest = 800;
        setup_stream(stream);
      end
    end
    size_low = 1;
    size_high = 800;
    feeding = 4'hf;

    phase("APB resets under traffic");
    wait_cycles(200);
    @(posedge apb_clk);
    #1.0;
    apb_reset_pulse(35.0);
    apb_first_access(32'h5a5a_0001);
    read_status(status);
    if (status[3:0] != 0) fail($sformatf("STATUS %08h after an APB reset", status));
    apb_expect(ADDRESS_CMD, 0);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(random.range(50, 200));
      apb_reset_then_access(6.0 + i);
    end
    stop_feeders();
    read_all_entries();

    phase("APB reset while a command waits for its slot");
    filler = add_stream(0, 77, PROTOCOL_TLS);
    filler.shortest = 32;
    filler.longest = 32;
    setup_stream(filler);
    target = lane_streams[0][0];
    exact_timing = 0;
    desc_hold = 1;
    for (int n = 0; n < 8; n++) send(0, filler.take(1024));
    wait_stalled(0, 100);
    apb_write(ADDRESS_CMD_SEQ, 32'hdead_0001, 0);
    apb_write(ADDRESS_CMD, command_word(OP_SETUP, 0, target.conn, PROTOCOL_NVME, 0, 0), 0);
    read_status(status);
    if (!status[0]) fail($sformatf("setup on a stalled lane not busy: STATUS %08h", status));
    wait_apb_cycles(10);
    apb_reset_then_access(6.0);
    fresh = add_stream(1, 99, PROTOCOL_ISCSI);
    setup_stream(fresh);
    entry_read(1, fresh.conn);
    desc_hold = 0;
    wait_quiet();
    exact_timing = 4'hf;
    forget_stream(0, filler.conn);
    entry_read(0, target.conn);

    phase("APB reset during commands on an idle lane");
    watched = lane_streams[2][1];
    for (int i = 0; i < 6; i++) begin
      bit [31:0] start;
      connection_state after;
      start = random.next();
      after = models[2].state[watched.conn].copy();
      after.setup(start, watched.protocol, watched.header_digest, watched.data_digest);
      apb_write(ADDRESS_CMD_SEQ, start, 0);
      apb_write(ADDRESS_CMD, command_word(OP_SETUP, 2, watched.conn, watched.protocol, watched.header_digest, watched.data_digest), 0);
      #(random.range(0, 60) * 1.0);
      apb_reset_pulse(4.0 + i);
      models[2].doubt(8'(watched.conn), after);
      wait_apb_cycles(3);
      entry_read(2, lane_streams[2][0].conn);
      entry_read(2, watched.conn);
    end
    if (watched.next_seq != models[2].state[watched.conn].expected_seq) begin
      watched.drop_pending();
      watched.next_seq = models[2].state[watched.conn].expected_seq;
    end

    phase("APB reset while a command is in its lane");
    target = new(1, 240, PROTOCOL_NVME, random.next(), random);
    setup_stream(target);
    for (int words = 18; words <= 26; words++) begin
      command_cut_by_apb_reset(1, target, lane_streams[1][0], words, 0.1, 1.0);
      command_cut_by_apb_reset(1, target, lane_streams[1][0], words, 0.6, 1.0);
      command_cut_by_apb_reset(1, target, lane_streams[1][0], words, 0.1, 11.0);
      command_cut_by_apb_reset(1, target, lane_streams[1][0], words, 0.6, 11.0);
    end

    phase("no replay of a finished command");
    stream = lane_streams[3][2];
    stream.drop_pending();
    stream.next_seq = random.next();
    setup_stream(stream);
    for (int n = 0; n < 6; n++) send(3, stream.take(random.range(40, 300)));
    wait_quiet();
    wait_cycles(100);
    apb_reset_then_access(5.0);
    wait_apb_cycles(20);
    entry_read(3, stream.conn);

    phase("traffic after the APB resets");
    feeding = 4'hf;
    wait_cycles(800);
    stop_feeders();
    read_all_entries();
  endtask

  // ---------------------------------------------------------------------------
  // Registers, pslverr rules and command timeout

  task automatic test_registers();
    connection_stream filler;
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] setup_word;
    bit [255:0] entry;
    int outcome;
    bit [11:0] unlisted[12];
    unlisted = '{12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h100, 12'h400, 12'h7fc, 12'h800, 12'hffc};
    start_up();

    phase("values after reset");
    apb_expect(ADDRESS_STATUS, 0);
    apb_expect(ADDRESS_CMD, 0);
    apb_expect(ADDRESS_CMD_SEQ, 0);

    phase("read and write");
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, 1);
      if (data !== 0) fail($sformatf("unlisted offset %03h read %08h", unlisted[i], data));
    end
    apb_write(ADDRESS_CMD_SEQ, 32'hffff_ffff, 0);
    apb_expect(ADDRESS_CMD_SEQ, 32'hffff_ffff);
    apb_write(ADDRESS_CMD_SEQ | 12'h1, 32'ha5a5_5a5a, 0);
    apb_expect(ADDRESS_CMD_SEQ | 12'h3, 32'ha5a5_5a5a);
    apb_write(ADDRESS_CMD_SEQ | 12'h2, 32'h0000_0000, 0);
    apb_expect(ADDRESS_CMD_SEQ, 32'h0000_0000);
    apb_write(ADDRESS_STATUS, 32'hffff_ffff, 1);
    for (int k = 0; k < 8; k++) apb_write(ADDRESS_ENTRY + 12'(4 * k), 32'hffff_ffff, 1);
    foreach (unlisted[i]) apb_write(unlisted[i], 32'hffff_ffff, 1);
    apb_expect(ADDRESS_STATUS, 0);
    apb_expect(ADDRESS_CMD, 0);
    apb_expect(ADDRESS_CMD_SEQ, 32'h0000_0000);
    apb_write(ADDRESS_CMD, command_word(0, 1, 2, 3, 1, 1), 1);
    apb_expect(ADDRESS_CMD, 0);
    apb_expect(ADDRESS_STATUS, 0);

    phase("setup, resync and entry read");
    setup(0, 1, 32'h0102_0304, PROTOCOL_TLS, 1, 1);
    entry_read(0, 1);
    setup(1, 2, 32'h8000_0000, PROTOCOL_NONE, 0, 0);
    entry_read(1, 2);
    resync(1, 2, 32'h7fff_ffff, PROTOCOL_ISCSI);
    entry_read(1, 2);
    setup(2, 3, 32'hffff_ffff, PROTOCOL_ISCSI, 1, 0);
    command(OP_RESYNC, 2, 3, 32'h0000_0001, PROTOCOL_TLS, 0, 1, outcome);
    if (outcome != OUTCOME_DONE) fail("resync did not complete");
    else models[2].resync(3, 32'h0000_0001);
    entry_read(2, 3);
    entry = reg_entry;
    setup(3, 4, 32'h5555_aaaa, PROTOCOL_NVME, 0, 1);
    read_entry_registers(entry);
    if (entry !== reg_entry) fail("ENTRY registers changed without an entry read");
    apb_write(ADDRESS_CMD, command_word(0, 3, 4, 0, 0, 0), 1);
    apb_expect(ADDRESS_CMD, reg_cmd);
    read_status(status);
    if (status[1:0] != 2'b10) fail($sformatf("STATUS %08h after a refused op 0, expected done", status));
    for (int p = 0; p < 4; p++) begin
      for (int lane = 0; lane < 4; lane++) begin
        setup(lane, 100 + 16 * p + lane, random.next(), p, lane[0], lane[1]);
        entry_read(lane, 100 + 16 * p + lane);
      end
    end

    phase("busy refusal and timeout");
    filler = add_stream(0, 77, PROTOCOL_TLS);
    filler.shortest = 32;
    filler.longest = 32;
    setup_stream(filler);
    desc_hold = 1;
    for (int n = 0; n < 8; n++) send(0, filler.take(1024));
    wait_stalled(0, 100);
    setup_word = command_word(OP_SETUP, 0, 1, PROTOCOL_NVME, 0, 0);
    apb_write(ADDRESS_CMD_SEQ, 32'h0bad_0bad, 0);
    apb_write(ADDRESS_CMD, setup_word, 0);
    reg_cmd = setup_word;
    read_status(status);
    if (!status[0]) fail($sformatf("setup on a stalled lane not busy: STATUS %08h", status));
    apb_write(ADDRESS_CMD, command_word(OP_ENTRY_READ, 1, 2, 0, 0, 0), 1);
    apb_write(ADDRESS_CMD, command_word(0, 1, 2, 0, 0, 0), 1);
    apb_expect(ADDRESS_CMD, setup_word);
    apb_write(ADDRESS_CMD_SEQ, 32'h1357_9bdf, 0);
    apb_expect(ADDRESS_CMD_SEQ, 32'h1357_9bdf);
    do begin
      read_status(status);
    end while (status[0] && !finishing && stall_run[0] < 3000);
    if (status[2:0] != 3'b100) fail($sformatf("setup on the stalled lane ended with STATUS %08h, expected timeout", status));
    if (stall_run[0] < SLOT_CYCLES) fail($sformatf("command timed out after %0d stalled cycles", stall_run[0]));
    entry_read(2, 3);
    desc_hold = 0;
    wait_quiet();
    entry_read(0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Commands ordered behind words that the port has already taken

  // Wait for every accepted word to leave and for the descriptors to stop, then fail on descriptors that
  // never came, so that the next try starts from an empty model
  task automatic drain_lanes();
    bit busy;
    int seen;
    longint limit;
    longint still;
    limit = cycle + 20000;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int l = 0; l < 4; l++) if (!lane_sent(l) || models[l].words.size() != 0) busy = 1;
    end while (busy && cycle < limit && !finishing);
    if (busy) fail("words still in flight 20000 cycles into the drain");
    seen = descriptors_out;
    still = cycle;
    while (cycle < still + 200 && !all_quiet()) begin
      @(posedge core_clk);
      if (descriptors_out != seen) begin
        seen = descriptors_out;
        still = cycle;
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (models[l].descriptors.size() != 0) begin
        fail($sformatf("lane %0d: %0d descriptors never seen, the first %s", l, models[l].descriptors.size(),
                       models[l].descriptors[0].show()));
        models[l].descriptors.delete();
      end
    end
    wait_cycles(20);
  endtask

  // A resync whose CMD write follows the port's take of its segment's first word, while a full descriptor
  // buffer lets the lane creep. The segment must be parsed against its old entry.
  task automatic order_behind_creeping_lane();
    connection_stream filler;
    connection_stream target;
    segment seg;
    bit [31:0] resume;
    longint taken;
    int outcome;
    int count;
    int errors_before;
    int percents[12];
    percents = '{5, 10, 15, 20, 5, 10, 15, 20, 5, 10, 15, 20};
    filler = add_stream(0, 21, PROTOCOL_TLS);
    filler.shortest = 21;
    filler.longest = 24;
    setup_stream(filler);
    target = add_stream(0, 22, PROTOCOL_TLS);
    target.shortest = 30;
    target.longest = 60;
    setup_stream(target);

    foreach (percents[k]) begin
      phase($sformatf("resync behind a segment taken while the lane creeps, desc_ready %0d%%", percents[k]));
      errors_before = errors;

      // Fill the descriptor path until the lane holds its input, with the segment queued behind
      desc_hold = 1;
      count = random.range(40, 90);
      for (int n = 0; n < count; n++) send(0, filler.take(random.range(24, 72)));
      seg = target.take(random.range(65, 96));
      send(0, seg);
      wait_stalled(0, 50);

      // Let the lane creep, and write CMD as soon as the port takes the segment's first word
      resume = target.next_seq + 32'(random.range(900, 1100));
      apb_write(ADDRESS_CMD_SEQ, resume, 0);
      reg_cmd_seq = resume;
      taken = last_sop_cycle[0][target.conn];
      desc_ready_percent = percents[k];
      desc_hold = 0;
      while (last_sop_cycle[0][target.conn] == taken && !finishing) @(posedge core_clk);
      taken = last_sop_cycle[0][target.conn];
      cue_delay = 0;
      cue_desc_hold = 300;
      cue_armed = 1;
      command(OP_RESYNC, 0, target.conn, resume, 0, 0, 0, outcome, 4000, 1);
      if (outcome != OUTCOME_DONE) begin
        fail($sformatf("resync of lane 0 conn %0d ended with outcome %0d", target.conn, outcome));
      end else begin
        models[0].resync(8'(target.conn), resume);
      end
      target.drop_pending();
      target.next_seq = resume;
      while (cue_armed) @(posedge core_clk);
      drain_lanes();
      $display("PROGRESS segment's first word taken at cycle %0d behind %0d segments, resync %0s, %0d errors", taken, count,
               outcome == OUTCOME_DONE ? "done" : "not done", errors - errors_before);
      entry_read(0, target.conn);
    end
    entry_read(0, filler.conn);
  endtask

  // A command that waits behind an open segment, whose end a sop of another connection marks. The sop's
  // word must keep its latency, and a resync of its connection must come after it.
  task automatic order_behind_closing_sop();
    connection_stream open_stream;
    connection_stream closing;
    segment seg;
    segment next;
    bit [31:0] ahead;
    int words_before;
    int errors_before;
    int outcome;
    open_stream = add_stream(1, 30, PROTOCOL_TLS);
    open_stream.shortest = 3000;
    open_stream.longest = 3000;
    setup_stream(open_stream);
    closing = add_stream(1, 31, PROTOCOL_NVME);
    closing.shortest = 64;
    closing.longest = 300;
    setup_stream(closing);
    exact_timing[1] = 1;

    for (int k = 0; k < 6; k++) begin
      phase($sformatf("%0s while a segment without eop pauses", k % 2 == 0 ? "setup of another connection" :
                      "resync of the connection of the closing sop"));
      seg = open_stream.take(600);
      seg.word_count = 8;
      seg.no_eop = 1;
      seg.pause_word = 2;
      seg.pause_cycles = 200;
      next = closing.take(random.range(100, 300));
      words_before = words_in[1];
      errors_before = errors;
      send(1, seg);
      send(1, next);
      while (words_in[1] < words_before + 3 && !finishing) @(posedge core_clk);
      wait_cycles(10 * k);
      if (k % 2 == 0) begin
        setup(1, 32, random.next(), PROTOCOL_ISCSI);
      end else begin
        ahead = next.seq + 32'd2000;
        taken_ahead[1] = 1;
        command(OP_RESYNC, 1, closing.conn, ahead, 0, 0, 0, outcome);
        taken_ahead[1] = 0;
        if (outcome != OUTCOME_DONE) begin
          fail($sformatf("resync of lane 1 conn %0d ended with outcome %0d", closing.conn, outcome));
        end else begin
          models[1].resync(8'(closing.conn), ahead);
        end
        closing.drop_pending();
        closing.next_seq = ahead;
      end
      drain_lanes();
      $display("PROGRESS closing sop of conn %0d taken at cycle %0d, %0d errors", closing.conn, last_sop_cycle[1][closing.conn],
               errors - errors_before);
      entry_read(1, closing.conn);
      resync_stream(open_stream);
    end
    entry_read(1, 32);
    exact_timing[1] = 0;
  endtask

  // A word without sop, discarded with no segment open, and a segment right behind it, sent a step later in
  // each try after the CMD write of an entry read on the same lane. The segment's words keep their latency.
  task automatic order_behind_discarded_word();
    connection_stream streams[4];
    connection_stream idle[4];
    segment junk;
    int l;
    int errors_before;
    for (l = 0; l < 4; l++) begin
      streams[l] = add_stream(l, 40 + l, PROTOCOL_TLS);
      streams[l].shortest = 64;
      streams[l].longest = 300;
      setup_stream(streams[l]);
      idle[l] = add_stream(l, 44 + l, PROTOCOL_NVME);
      setup_stream(idle[l]);
    end
    exact_timing = 4'hf;
    phase("entry reads against a discarded word and the segment behind it");
    for (int step = 0; step < 96; step++) begin
      l = step % 4;
      errors_before = errors;
      junk = streams[l].stray(random.next(), 32);
      junk.no_sop = 1;
      junk.no_eop = 1;
      cue_lane = l;
      cue_delay = step / 4;
      cue_segments.push_back(junk);
      cue_segments.push_back(streams[l].take(random.range(40, 200)));
      cue_armed = 1;
      entry_read(l, idle[l].conn);
      while (cue_armed) @(posedge core_clk);
      wait_quiet();
      if (errors != errors_before) begin
        $display("PROGRESS words sent %0d cycles after the CMD write on lane %0d: %0d errors", step / 4, l, errors - errors_before);
      end
      if (step % 16 == 15) $display("PROGRESS %0d entry reads against a discarded word", step + 1);
    end
    exact_timing = 0;
  endtask

  task automatic test_command_order();
    start_up();

    phase("setup");
    order_behind_creeping_lane();
    order_behind_closing_sop();
    order_behind_discarded_word();

    phase("entries");
    read_all_entries();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset while the result of a command crosses to the APB side

  task automatic test_result_reset();
    connection_stream streams[4];
    connection_state after;
    bit [31:0] start;
    int widths[3];
    int outcome;
    int l;
    int conn;
    string name;
    widths = '{8, 2, 3};
    start_up();

    phase("setup");
    for (l = 0; l < 4; l++) begin
      streams[l] = add_stream(l, 90 + l, l % 3 + 1);
      setup_stream(streams[l]);
    end

    foreach (widths[w]) begin
      phase($sformatf("core reset of %0d cycles after a resync", widths[w]));
      for (int delay = 27; delay <= 48; delay++) begin
        l = (delay + w) % 4;
        conn = streams[l].conn;
        start = 32'd5000 + 32'(64 * delay + w);
        cue_delay = delay;
        cue_reset_cycles = widths[w];
        cue_armed = 1;
        command(OP_RESYNC, l, conn, start, 0, 0, 0, outcome);
        while (cue_armed) @(posedge core_clk);
        after_core_reset();
        wait_apb_cycles(4);

        // Adopt the resync where it was answered done, and let the entry read settle any doubt
        after = models[l].state[conn].copy();
        after.resync(start);
        case (outcome)
          OUTCOME_DONE: models[l].resync(8'(conn), start);
          OUTCOME_DROPPED: models[l].doubt(8'(conn), after);
          OUTCOME_LOST: models[l].doubt(8'(conn), after);
          default: begin
            fail($sformatf("resync cut by a core reset %0d cycles after its CMD write ended with outcome %0d", delay, outcome));
            models[l].doubt(8'(conn), after);
          end
        endcase
        entry_read(l, conn);
        case (outcome)
          OUTCOME_DONE: name = "done";
          OUTCOME_DROPPED: name = "dropped";
          OUTCOME_LOST: name = "no result";
          default: name = $sformatf("outcome %0d", outcome);
        endcase
        $display("PROGRESS reset of %0d cycles %0d cycles after the CMD write: %0s, entry at %08h", widths[w], delay, name,
                 reg_entry[31:0]);
      end
    end

    phase("entries");
    for (l = 0; l < 4; l++) entry_read(l, streams[l].conn);
  endtask

  // ---------------------------------------------------------------------------
  // Resync, entry read or setup right behind a faulty segment of its connection

  task automatic test_resync_fault();
    connection_stream stream;
    segment seg;
    bit [31:0] resume;
    bit short_record;
    bit reading;
    bit setting;
    int l;
    int protocol;
    int start;
    int length;
    int outcome;
    int missed;
    longint taken;
    string kind;
    start_up();
    exact_timing = 4'hf;
    missed = 0;

    for (int t = 0; t < 40; t++) begin
      l = t % 4;
      protocol = ((t / 4) % 2 == 0) ? PROTOCOL_TLS : PROTOCOL_NVME;
      short_record = (t / 8) % 2 == 0;
      reading = t >= 24 && t < 32;
      setting = t >= 32;
      if (setting) begin
        protocol = (t % 2 == 0) ? PROTOCOL_TLS : PROTOCOL_NVME;
        short_record = (t / 2) % 2 == 0;
      end
      kind = {protocol == PROTOCOL_TLS ? "TLS" : "NVMe-TCP", short_record ? ", short record" : ", early eop",
              reading ? ", entry read" : setting ? ", setup" : ", resync"};
      phase($sformatf("try %0d: %0s", t, kind));
      stream = add_stream(l, 100 + t, protocol);
      stream.shortest = 100;
      stream.longest = 600;
      setup_stream(stream);

      // About 3,000 bytes of records, then the fault in the last word
      stream.fill(random.range(2850, 3050));
      start = stream.pending.size();
      if (short_record) begin
        if (protocol == PROTOCOL_TLS) stream.tls_record(15);
        else stream.nvme_record(16);
        stream.body(64);
        length = start + header_length_point(protocol) + random.range(0, 12);
        seg = stream.take(length);
      end else begin
        length = start - random.range(0, 60);
        seg = stream.take(length);
        seg.word_count = words_for_length(length) - 1;
      end
      resume = seg.seq + 32'(length + random.range(200, 500));
      stream.drop_pending();
      stream.next_seq = resume;

      // Start the command while the segment streams
      taken = last_sop_cycle[l][stream.conn];
      send(l, seg);
      while (last_sop_cycle[l][stream.conn] == taken && !finishing) @(posedge core_clk);
      wait_cycles(setting ? 3 * (t - 32) : t % 24);
      if (reading) begin
        entry_read(l, stream.conn);
        $display("PROGRESS entry read behind the faulty segment: sync %0d", reg_entry[33:32]);
        resync(l, stream.conn, resume);
      end else if (setting) begin
        setup(l, stream.conn, resume, protocol);
        wait_quiet();
        entry_read(l, stream.conn);
        $display("PROGRESS entry after the setup: expected_seq %08h sync %0d, expected %08h sync 1", reg_entry[31:0],
                 reg_entry[33:32], resume);
        if (reg_entry[33:32] != 2'd1 || reg_entry[31:0] != resume) begin
          missed++;
          resync(l, stream.conn, resume);
        end
      end else begin
        command(OP_RESYNC, l, stream.conn, resume, 0, 0, 0, outcome);
        if (outcome != OUTCOME_DONE) fail($sformatf("resync of lane %0d conn %0d ended with outcome %0d", l, stream.conn, outcome));
        else models[l].resync(8'(stream.conn), resume);
        wait_quiet();
        entry_read(l, stream.conn);
        $display("PROGRESS entry after the resync: expected_seq %08h sync %0d, expected %08h sync 1", reg_entry[31:0],
                 reg_entry[33:32], resume);
        if (reg_entry[33:32] != 2'd1 || reg_entry[31:0] != resume) begin
          missed++;
          resync(l, stream.conn, resume);
        end
      end

      // Parse on from the resync's sequence
      send(l, stream.take(random.range(100, 400)));
      wait_quiet();
      entry_read(l, stream.conn);
    end
    $display("PROGRESS %0d of 32 resyncs and setups left the connection out of sync", missed);
  endtask

  // ---------------------------------------------------------------------------
  // TLS length fields at the top of their range

  task automatic test_long_tls();
    connection_stream streams[4];
    int leading[4];
    int fields[4];
    int first[4];
    int sent[4];
    int total[4];
    bit more;
    leading = '{64, 64, 77, 100};
    fields = '{65531, 65535, 65531, 65535};
    start_up();
    exact_timing = 4'hf;
    strict_ready = 4'hf;

    phase("setup");
    for (int l = 0; l < 4; l++) begin
      streams[l] = add_stream(l, 50 + l, PROTOCOL_TLS);
      streams[l].shortest = 64;
      streams[l].longest = 400;
      setup_stream(streams[l]);
    end

    phase("a short record, then the header of a record of 65,536 or 65,540 bytes");
    for (int l = 0; l < 4; l++) begin
      streams[l].tls_record(leading[l]);
      streams[l].tls_record(5 + fields[l]);
      streams[l].tls_record(300);
      streams[l].tls_record(40);
      first[l] = leading[l] + 5 + 9 * l + 3;
      total[l] = leading[l] + 5 + fields[l] + 340 + 200;
      send(l, streams[l].take(first[l]));
      sent[l] = first[l];
    end
    wait_quiet();
    for (int l = 0; l < 4; l++) entry_read(l, streams[l].conn);

    phase("the rest of the long records and the records behind them");
    do begin
      more = 0;
      for (int l = 0; l < 4; l++) begin
        if (sent[l] < total[l]) begin
          int count = random.range(4000, 12000);
          send(l, streams[l].take(count));
          sent[l] += count;
          more = 1;
        end
      end
      wait_quiet();
      $display("PROGRESS %0d %0d %0d %0d bytes sent", sent[0], sent[1], sent[2], sent[3]);
      for (int l = 0; l < 4; l++) entry_read(l, streams[l].conn);
    end while (more && !finishing);
  endtask

  // ---------------------------------------------------------------------------
  // Exact latency where one record start in a word follows a record whose length field lay in that word

  task automatic test_start_latency();
    connection_stream tls[4];
    connection_stream nvme[4];
    int l;
    start_up();
    exact_timing = 4'hf;
    strict_ready = 4'hf;

    phase("setup");
    for (l = 0; l < 4; l++) begin
      tls[l] = add_stream(l, 70 + l, PROTOCOL_TLS);
      nvme[l] = add_stream(l, 74 + l, PROTOCOL_NVME);
      setup_stream(tls[l]);
      setup_stream(nvme[l]);
    end

    phase("records of 62, 32 and 300 bytes");
    for (l = 0; l < 4; l++) begin
      tls[l].tls_record(62);
      tls[l].tls_record(32);
      tls[l].tls_record(300);
      send(l, tls[l].take(394));
    end
    wait_quiet();
    for (l = 0; l < 4; l++) entry_read(l, tls[l].conn);

    // The record at byte OFFSET of word 1 ends in word 2, where the next record starts
    phase("TLS records that start at bytes 28 to 31 of a word");
    for (int offset = 28; offset <= 31; offset++) begin
      for (int length = 21; length <= 63 - offset; length++) begin
        l = (offset + length) % 4;
        tls[l].tls_record(32 + offset);
        tls[l].tls_record(length);
        tls[l].tls_record(300);
        send(l, tls[l].take(32 + offset + length + 300));
      end
    end
    wait_quiet();
    for (l = 0; l < 4; l++) entry_read(l, tls[l].conn);

    phase("NVMe-TCP records that start at bytes 25 to 31 of a word");
    for (int offset = 25; offset <= 31; offset++) begin
      for (int length = 24; length <= 63 - offset; length++) begin
        l = (offset + length) % 4;
        nvme[l].nvme_record(32 + offset);
        nvme[l].nvme_record(length);
        nvme[l].nvme_record(300);
        send(l, nvme[l].take(32 + offset + length + 300));
      end
    end
    wait_quiet();
    for (l = 0; l < 4; l++) entry_read(l, nvme[l].conn);

    // Check these words without their timing, because a second start with its length field in the word holds
    // the lane for a cycle. Only TLS records from bytes 0 to 6 and NVMe-TCP records at byte 0 can do that.
    phase("records of the smallest lengths that start at bytes 0 to 10 of a word");
    exact_timing = 0;
    strict_ready = 0;
    for (int offset = 0; offset <= 10; offset++) begin
      for (int length = 21; length <= 32; length++) begin
        l = (offset + length) % 4;
        tls[l].tls_record(32 + offset);
        tls[l].tls_record(length);
        tls[l].tls_record(300);
        send(l, tls[l].take(32 + offset + length + 300));
        if (length >= 24) begin
          nvme[l].nvme_record(32 + offset);
          nvme[l].nvme_record(length);
          nvme[l].nvme_record(300);
          send(l, nvme[l].take(32 + offset + length + 300));
        end
      end
    end
    wait_quiet();
    for (l = 0; l < 4; l++) begin
      entry_read(l, tls[l].conn);
      entry_read(l, nvme[l].conn);
    end
  endtask
