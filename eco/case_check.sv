// Directed cases against the reference model

module case_check;

  import record_parser_model::*;
  import record_parser_stimulus::*;

  int passed = 0;
  int failed = 0;

  // Run one case through the model in one revision
  function automatic void run_case(case_file c, bit revision_b);
    lane_model model;
    case_result results[$];
    logic [255:0] words[$];
    longint cycle;
    int errors;
    int checked;
    string revision;
    revision = revision_b ? "B" : "A";
    model = new(0);
    model.revision_b = revision_b;
    foreach (c.connections[conn]) begin
      model.setup(8'(conn), c.connections[conn].start_seq, 2'(c.connections[conn].protocol), 0, 0);
    end

    // Feed every segment and collect what it made
    cycle = 0;
    foreach (c.segments[i]) begin
      case_result r = new();
      case_segment s = c.segments[i];
      cycle += 1 + s.idle_before;
      s.pack(words);
      foreach (words[w]) begin
        cycle += (w == 0) ? 1 : 1 + s.idle_inside;
        model.take_word(words[w], w == 0, w == words.size() - 1, s.conn, s.seq, s.length, s.csum_ok, cycle);
      end
      while (model.words.size() != 0) r.words.push_back(model.words.pop_front());
      while (model.descriptors.size() != 0) r.descriptors.push_back(model.descriptors.pop_front());
      r.expected_seq = model.state[s.conn].expected_seq;
      r.sync = model.state[s.conn].sync;
      r.finished = 1;
      results.push_back(r);
    end

    // Judge the outcomes
    errors = judge_case(c, revision, results, checked);
    if (errors == 0) begin
      passed++;
      $display("case %s revision %s: PASS, %0d segments, %0d outcomes", c.path, revision, c.segments.size(), checked);
    end else begin
      failed++;
      $display("case %s revision %s: FAIL", c.path, revision);
    end
  endfunction

  initial begin
    string folder;
    string paths[$];
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    if (!read_case_index(folder, paths) || paths.size() == 0) begin
      $fatal(1, "cases: no index in %s", folder);
    end
    foreach (paths[i]) begin
      case_file c;
      c = new(paths[i]);
      if (!c.read()) begin
        $display("case %s: FAIL, %s", paths[i], c.error);
        failed++;
        continue;
      end
      run_case(c, 0);
      run_case(c, 1);
    end
    $display("cases: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cases: %0d failed", failed);
    $finish;
  end

endmodule
