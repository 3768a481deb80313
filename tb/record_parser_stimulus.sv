// Record parser stimulus

package record_parser_stimulus;

  import record_parser_model::*;

  // Own generator, so that a run repeats whatever seed the simulator is given
  class random_source;
    longint unsigned value;

    function new(longint unsigned seed);
      value = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (value == 0) value = 1;
    endfunction

    function int unsigned next();
      value ^= value << 13;
      value ^= value >> 7;
      value ^= value << 17;
      return value[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] word();
      logic [255:0] result;
      for (int i = 0; i < 8; i++) result[32 * i +: 32] = next();
      return result;
    endfunction
  endclass

  class rx_beat;
    bit           idle;
    int           idle_cycles;
    logic [255:0] data;
    bit           sop;
    bit           eop;
    bit [7:0]     conn;
    bit [31:0]    seq;
    bit [15:0]    length;
    bit           csum_ok;
    bit [7:0]     owner;

    function new();
      idle = 0;
      idle_cycles = 0;
      data = '0;
      sop = 0;
      eop = 0;
      conn = 0;
      seq = 0;
      length = 0;
      csum_ok = 0;
      owner = 0;
    endfunction
  endclass

  class segment;
    bit [7:0]  conn;
    bit [31:0] seq;
    bit [15:0] length;
    bit        csum_ok;
    bit [7:0]  bytes[$];
    int        word_count;
    int        idle_after;
    int        idle_inside;
    bit        no_eop;
    bit        no_sop;
    int        pause_word;
    int        pause_cycles;

    function new();
      conn = 0;
      seq = 0;
      length = 0;
      csum_ok = 1;
      word_count = 0;
      idle_after = 0;
      idle_inside = 0;
      no_eop = 0;
      no_sop = 0;
      pause_word = -1;
      pause_cycles = 0;
    endfunction

    function segment copy();
      segment other = new();
      other.conn = conn;
      other.seq = seq;
      other.length = length;
      other.csum_ok = csum_ok;
      other.bytes = bytes;
      other.word_count = word_count;
      other.idle_after = idle_after;
      return other;
    endfunction

    // Pack the bytes into words, with junk above the last valid byte
    function void pack(random_source random, ref logic [255:0] words[$]);
      logic [255:0] word;
      words.delete();
      for (int w = 0; w < word_count; w++) begin
        word = random.word();
        for (int b = 0; b < 32; b++) begin
          if (32 * w + b < bytes.size()) word[8 * b +: 8] = bytes[32 * w + b];
        end
        words.push_back(word);
      end
    endfunction
  endclass

  class connection_stream;
    int            lane;
    bit [7:0]      conn;
    bit [1:0]      protocol;
    bit            header_digest;
    bit            data_digest;
    bit [31:0]     next_seq;
    bit [7:0]      pending[$];
    int            shortest;
    int            longest;
    int            records;
    bit [31:0]     starts[$];
    segment        recent[$];
    random_source  random;

    function new(int lane_number, bit [7:0] index, bit [1:0] new_protocol, bit [31:0] start, random_source source);
      lane = lane_number;
      conn = index;
      protocol = new_protocol;
      header_digest = 0;
      data_digest = 0;
      next_seq = start;
      shortest = 128;
      longest = 2000;
      records = 0;
      random = source;
    endfunction

    function void body(int count);
      for (int i = 0; i < count; i++) pending.push_back(8'(random.next()));
    endfunction

    function void note_start();
      starts.push_back(next_seq + 32'(pending.size()));
    endfunction

    function void tls_record(int length);
      int field = length - 5;
      note_start();
      pending.push_back(8'(random.range(20, 23)));
      pending.push_back(8'h03);
      pending.push_back(8'h03);
      pending.push_back(8'(field >> 8));
      pending.push_back(8'(field));
      body(length - 5);
      records++;
    endfunction

    function void nvme_record(int unsigned length);
      note_start();
      pending.push_back(8'(random.range(0, 9)));
      pending.push_back(8'(random.next()));
      pending.push_back(8'(random.next()));
      pending.push_back(8'(random.next()));
      pending.push_back(8'(length));
      pending.push_back(8'(length >> 8));
      pending.push_back(8'(length >> 16));
      pending.push_back(8'(length >> 24));
      if (length >= 8) body(int'(length) - 8);
      records++;
    endfunction

    // Returns the record length that the header gives
    function int iscsi_record(int ahs_words, int data_length);
      int length;
      length = 48 + 4 * ahs_words + ((data_length + 3) / 4) * 4;
      if (header_digest) length += 4;
      if (data_digest && data_length != 0) length += 4;
      note_start();
      pending.push_back(8'(random.next()) & 8'h3f);
      pending.push_back(8'(random.next()));
      pending.push_back(8'(random.next()));
      pending.push_back(8'(random.next()));
      pending.push_back(8'(ahs_words));
      pending.push_back(8'(data_length >> 16));
      pending.push_back(8'(data_length >> 8));
      pending.push_back(8'(data_length));
      body(length - 8);
      records++;
      return length;
    endfunction

    // Append one legal record of about the given length
    function int add_record(int length);
      int data_length;
      int ahs_words;
      case (protocol)
        PROTOCOL_TLS: begin
          if (length < 21) length = 21;
          if (length > 16389) length = 16389;
          tls_record(length);
          return length;
        end
        PROTOCOL_NVME: begin
          if (length < 24) length = 24;
          nvme_record(length);
          return length;
        end
        default: begin
          ahs_words = (length > 200) ? random.range(0, 3) : 0;
          data_length = length - 48 - 4 * ahs_words - 8;
          if (data_length < 0) data_length = 0;
          data_length -= random.range(0, 3);
          if (data_length < 0) data_length = 0;
          return iscsi_record(ahs_words, data_length);
        end
      endcase
    endfunction

    function void add_random_record();
      void'(add_record(random.range(shortest, longest)));
    endfunction

    function void fill(int count);
      while (pending.size() < count) add_random_record();
    endfunction

    // The next in-order segment of the given length
    function segment take(int count);
      segment result = new();
      fill(count);
      result.conn = conn;
      result.seq = next_seq;
      result.length = 16'(count);
      for (int i = 0; i < count; i++) result.bytes.push_back(pending.pop_front());
      result.word_count = words_for_length(count);
      next_seq += 32'(count);
      recent.push_back(result);
      if (recent.size() > 16) void'(recent.pop_front());
      return result;
    endfunction

    // Give back the segments from the given sequence on, after a reset lost them
    function bit rewind_to(bit [31:0] start);
      segment last;
      while (next_seq != start && recent.size() != 0) begin
        last = recent.pop_back();
        for (int i = last.bytes.size() - 1; i >= 0; i--) pending.push_front(last.bytes[i]);
        next_seq = last.seq;
      end
      return next_seq == start;
    endfunction

    // Offset of the first record start at or after the next byte
    function int next_start();
      bit [31:0] offset;
      forever begin
        while (starts.size() != 0 && (starts[0] - next_seq) >= 32'h8000_0000) void'(starts.pop_front());
        foreach (starts[i]) begin
          offset = starts[i] - next_seq;
          if (offset < 32'(pending.size())) return int'(offset);
        end
        add_random_record();
      end
    endfunction

    // A segment that ends the given number of bytes into the next record
    function segment take_into_next(int count);
      return take(next_start() + count);
    endfunction

    // Forget the partial record, for a resync at the next byte
    function void drop_pending();
      pending.delete();
      starts.delete();
    endfunction

    // Bytes that lie elsewhere in sequence space, for retransmissions and gaps
    function segment stray(bit [31:0] start, int count);
      segment result = new();
      result.conn = conn;
      result.seq = start;
      result.length = 16'(count);
      for (int i = 0; i < count; i++) result.bytes.push_back(8'(random.next()));
      result.word_count = words_for_length(count);
      return result;
    endfunction

    // A stray segment that repeats the stream's bytes wherever the stream knows them, as a TCP
    // retransmission does. The random bytes are drawn all the same, so the rest of a run keeps its stimulus.
    function segment repeated_stray(bit [31:0] start, int count);
      segment result;
      segment earlier;
      bit [31:0] position;
      bit [31:0] ahead;
      bit [31:0] offset;
      int index;
      result = stray(start, count);
      ahead = start + 32'(count) - next_seq;
      if (ahead[31] == 1'b0 && ahead != 0) fill(int'(ahead));
      for (int i = 0; i < count; i++) begin
        position = start + 32'(i);
        ahead = position - next_seq;
        if (ahead[31] == 1'b0) begin
          index = int'(ahead);
          if (ahead < 32'(pending.size())) result.bytes[i] = pending[index];
        end else begin
          foreach (recent[k]) begin
            earlier = recent[k];
            offset = position - earlier.seq;
            index = int'(offset);
            if (offset < 32'(earlier.length)) result.bytes[i] = earlier.bytes[index];
          end
        end
      end
      return result;
    endfunction
  endclass

  // Receive words queued per lane, and the word each lane offers
  class lane_traffic;
    rx_beat        beats[4][$];
    rx_beat        offered[4];
    int            idle_left[4];
    int            queued_segments[4][256];
    random_source  random;

    function new(random_source source);
      random = source;
      for (int l = 0; l < 4; l++) begin
        offered[l] = null;
        idle_left[l] = 0;
        for (int c = 0; c < 256; c++) queued_segments[l][c] = 0;
      end
    endfunction

    function void push_idle(int l, int count);
      rx_beat beat;
      if (count <= 0) return;
      beat = new();
      beat.idle = 1;
      beat.idle_cycles = count;
      beats[l].push_back(beat);
    endfunction

    function void send(int l, segment seg);
      logic [255:0] words[$];
      rx_beat beat;
      seg.pack(random, words);
      foreach (words[w]) begin
        beat = new();
        beat.data = words[w];
        beat.sop = (w == 0) && !seg.no_sop;
        beat.eop = (w == words.size() - 1) && !seg.no_eop;
        beat.conn = seg.conn;
        beat.seq = seg.seq;
        beat.length = seg.length;
        beat.csum_ok = seg.csum_ok;
        beat.owner = seg.conn;
        beats[l].push_back(beat);
        if (w != words.size() - 1) push_idle(l, seg.idle_inside);
        if (w == seg.pause_word) push_idle(l, seg.pause_cycles);
      end
      if (words.size() != 0 && !seg.no_eop) queued_segments[l][seg.conn]++;
      push_idle(l, seg.idle_after);
    endfunction

    // Put a segment ahead of everything queued on the lane
    function void send_first(int l, segment seg);
      rx_beat kept[$];
      kept = beats[l];
      beats[l].delete();
      send(l, seg);
      foreach (kept[i]) beats[l].push_back(kept[i]);
    endfunction

    function bit sent(int l);
      return beats[l].size() == 0 && offered[l] == null && idle_left[l] == 0;
    endfunction

    // After a transfer or an idle cycle, pick the next word to offer
    function void advance(int l);
      rx_beat beat;
      if (offered[l] != null) return;
      if (idle_left[l] > 0) begin
        idle_left[l]--;
      end else if (beats[l].size() != 0) begin
        beat = beats[l].pop_front();
        if (beat.idle) idle_left[l] = beat.idle_cycles - 1;
        else offered[l] = beat;
      end
    endfunction

    function void retire(int l, rx_beat beat);
      if (beat.eop && queued_segments[l][beat.owner] > 0) queued_segments[l][beat.owner]--;
      offered[l] = null;
    endfunction

    // Drop queued whole segments at a core reset. The rest of a cut segment stays and must be discarded.
    function void drop_queued(int l);
      rx_beat kept[$];
      bit open_part;
      open_part = offered[l] != null && !offered[l].sop;
      if (offered[l] != null && offered[l].sop) offered[l] = null;
      foreach (beats[l][i]) begin
        if (beats[l][i].sop || beats[l][i].idle) open_part = 0;
        if (open_part) kept.push_back(beats[l][i]);
      end
      beats[l] = kept;
      idle_left[l] = 0;
      for (int c = 0; c < 256; c++) queued_segments[l][c] = 0;
    endfunction
  endclass

  // A wait on a condition of the core side
  class core_wait;
    int     kind;
    int     lane;
    int     conn;
    int     value;
    longint limit;
    bit     done;

    function new(int new_kind, int new_lane, int new_value, longint new_limit);
      kind = new_kind;
      lane = new_lane;
      conn = new_value;
      value = new_value;
      limit = new_limit;
      done = 0;
    endfunction
  endclass

  // One APB operation, carried out by the bench's APB engine
  class apb_request;
    int        kind;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit        expect_error;
    int        op;
    int        lane;
    int        conn;
    bit [31:0] seq;
    int        protocol;
    bit        header_digest;
    bit        data_digest;
    int        limit;
    bit        seq_staged;
    bit [31:0] result;
    bit [255:0] entry;
    bit        error;
    int        waits;
    int        outcome;
    bit        done;

    function new(int new_kind);
      kind = new_kind;
      write = 0;
      address = 0;
      data = 0;
      expect_error = 0;
      op = 0;
      lane = 0;
      conn = 0;
      seq = 0;
      protocol = 0;
      header_digest = 0;
      data_digest = 0;
      limit = 4000;
      seq_staged = 0;
      result = 0;
      entry = 0;
      error = 0;
      waits = 0;
      outcome = 0;
      done = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Directed cases

  // Payload bytes depend on their stream offset only, so a retransmission
  // repeats the bytes it overlaps
  function automatic bit [7:0] stream_byte(longint offset);
    return 8'((offset * 13 + 90) % 256);
  endfunction

  function automatic longint parse_number(string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x") return longint'(text.substr(2, text.len() - 1).atohex());
    return longint'(text.atoi());
  endfunction

  function automatic void split_words(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  class case_connection;
    bit [7:0]  conn;
    int        protocol;
    bit [31:0] start_seq;
    bit [7:0]  stream[$];
  endclass

  class case_segment;
    int        number;
    bit [7:0]  conn;
    longint    offset;
    bit [31:0] seq;
    bit [15:0] length;
    bit        csum_ok;
    int        idle_before;
    int        idle_inside;
    bit [7:0]  bytes[$];

    function int word_count();
      return (length == 0) ? 1 : (int'(length) + 31) / 32;
    endfunction

    // Pack the bytes into words, with a fixed filler above the last valid byte
    function void pack(ref logic [255:0] words[$]);
      logic [255:0] word;
      words.delete();
      for (int w = 0; w < word_count(); w++) begin
        word = {32{8'hee}};
        for (int b = 0; b < 32; b++) begin
          if (32 * w + b < bytes.size()) word[8 * b +: 8] = bytes[32 * w + b];
        end
        words.push_back(word);
      end
    endfunction

    // The same segment for the receive drivers
    function segment stimulus();
      segment result = new();
      result.conn = conn;
      result.seq = seq;
      result.length = length;
      result.csum_ok = csum_ok;
      result.bytes = bytes;
      result.word_count = word_count();
      result.idle_inside = idle_inside;
      return result;
    endfunction
  endclass

  // One expected outcome of one segment in one revision ("A", "B" or "both")
  class case_expect;
    string  revision;
    int     segment;
    string  kind;
    string  words[$];
    int     line;
  endclass

  class case_file;
    string          path;
    string          title;
    case_connection connections[int];
    case_segment    segments[$];
    case_expect     expects[$];
    bit             stalls;
    string          error;

    function new(string file_path);
      path = file_path;
      title = "";
      stalls = 0;
      error = "";
    endfunction

    function void add_record(case_connection c, longint record_type, longint length);
      longint base;
      bit [7:0] header[8];
      int size;
      base = c.stream.size();
      size = 0;
      case (c.protocol)
        PROTOCOL_TLS: begin
          header[0] = 8'(record_type);
          header[1] = 8'h03;
          header[2] = 8'h03;
          header[3] = 8'((length - 5) >> 8);
          header[4] = 8'(length - 5);
          size = 5;
        end
        PROTOCOL_NVME: begin
          header[0] = 8'(record_type);
          header[1] = 8'h00;
          header[2] = 8'd24;
          header[3] = 8'h00;
          header[4] = 8'(length);
          header[5] = 8'(length >> 8);
          header[6] = 8'(length >> 16);
          header[7] = 8'(length >> 24);
          size = 8;
        end
        default: begin
          header[0] = 8'(record_type);
          header[1] = stream_byte(base + 1);
          header[2] = stream_byte(base + 2);
          header[3] = stream_byte(base + 3);
          header[4] = 8'h00;
          header[5] = 8'((length - 48) >> 16);
          header[6] = 8'((length - 48) >> 8);
          header[7] = 8'(length - 48);
          size = 8;
        end
      endcase
      for (longint i = 0; i < length; i++) begin
        c.stream.push_back((i < size) ? header[i] : stream_byte(base + i));
      end
    endfunction

    function bit fail(int line, string text);
      error = $sformatf("%s line %0d: %s", path, line, text);
      return 0;
    endfunction

    function bit read();
      int handle;
      int line;
      int idle;
      int idle_inside;
      string text;
      string words[$];
      handle = $fopen(path, "r");
      if (handle == 0) return fail(0, "cannot open");
      line = 0;
      idle = 0;
      idle_inside = 0;
      while (!$feof(handle)) begin
        text = "";
        if ($fgets(text, handle) == 0) break;
        line++;
        if (line == 1 && text.len() > 2 && text.substr(0, 1) == "# ") title = text.substr(2, text.len() - 2);
        split_words(text, words);
        if (words.size() == 0) continue;
        case (words[0])
          "connection": begin
            case_connection c = new();
            if (words.size() != 4) return fail(line, "connection CONN PROTOCOL START_SEQ");
            c.conn = 8'(parse_number(words[1]));
            case (words[2])
              "tls": c.protocol = PROTOCOL_TLS;
              "nvme": c.protocol = PROTOCOL_NVME;
              "iscsi": c.protocol = PROTOCOL_ISCSI;
              default: return fail(line, {"unknown protocol ", words[2]});
            endcase
            c.start_seq = 32'(parse_number(words[3]));
            connections[int'(c.conn)] = c;
          end
          "record": begin
            if (words.size() != 4) return fail(line, "record CONN TYPE LENGTH");
            if (!connections.exists(int'(parse_number(words[1])))) return fail(line, "record before its connection");
            add_record(connections[int'(parse_number(words[1]))], parse_number(words[2]), parse_number(words[3]));
          end
          "stalls": begin
            if (words.size() != 1) return fail(line, "stalls");
            stalls = 1;
          end
          "idle": begin
            if (words.size() != 2) return fail(line, "idle CYCLES");
            idle += int'(parse_number(words[1]));
          end
          "idle_inside": begin
            if (words.size() != 2) return fail(line, "idle_inside CYCLES");
            idle_inside = int'(parse_number(words[1]));
          end
          "segment": begin
            case_segment s = new();
            case_connection c;
            if (words.size() < 4 || words.size() > 5) return fail(line, "segment CONN OFFSET LENGTH [bad_checksum]");
            if (!connections.exists(int'(parse_number(words[1])))) return fail(line, "segment before its connection");
            c = connections[int'(parse_number(words[1]))];
            s.number = segments.size() + 1;
            s.conn = c.conn;
            s.offset = parse_number(words[2]);
            s.seq = c.start_seq + 32'(s.offset);
            s.length = 16'(parse_number(words[3]));
            s.csum_ok = 1;
            if (words.size() == 5) begin
              if (words[4] != "bad_checksum") return fail(line, {"unknown flag ", words[4]});
              s.csum_ok = 0;
            end
            if (s.offset < 0 || s.offset + s.length > c.stream.size()) return fail(line, "segment outside the records");
            for (longint i = 0; i < s.length; i++) s.bytes.push_back(c.stream[s.offset + i]);
            s.idle_before = idle;
            s.idle_inside = idle_inside;
            idle = 0;
            idle_inside = 0;
            segments.push_back(s);
          end
          "expect": begin
            case_expect e = new();
            if (words.size() < 4) return fail(line, "expect REVISION SEGMENT KIND ...");
            if (words[1] != "A" && words[1] != "B" && words[1] != "both") return fail(line, "revision A, B or both");
            e.revision = words[1];
            e.segment = int'(parse_number(words[2]));
            e.kind = words[3];
            e.line = line;
            for (int i = 4; i < words.size(); i++) e.words.push_back(words[i]);
            if (e.segment < 1 || e.segment > segments.size()) return fail(line, "expect names no segment above it");
            expects.push_back(e);
          end
          default: return fail(line, {"unknown keyword ", words[0]});
        endcase
      end
      $fclose(handle);
      return 1;
    endfunction
  endclass

  // Case files named one a line in an index, relative to its folder
  function automatic bit read_case_index(string folder, ref string paths[$]);
    int handle;
    string text;
    string words[$];
    paths.delete();
    handle = $fopen({folder, "/index"}, "r");
    if (handle == 0) return 0;
    while (!$feof(handle)) begin
      text = "";
      if ($fgets(text, handle) == 0) break;
      split_words(text, words);
      if (words.size() != 0) paths.push_back({folder, "/", words[0]});
    end
    $fclose(handle);
    return 1;
  endfunction

  // Outcome of one segment: its payload words, the descriptors made while it
  // passed, and its connection's entry after it
  class case_result;
    payload_word words[$];
    descriptor   descriptors[$];
    bit [31:0]   expected_seq;
    bit [1:0]    sync;
    bit          finished;

    function new();
      expected_seq = 0;
      sync = 0;
      finished = 0;
    endfunction

    function string show_words();
      string text;
      text = "";
      foreach (words[w]) text = {text, $sformatf(" %0d:%0b/%0d", w, words[w].parsed, words[w].first_byte)};
      return text;
    endfunction
  endclass

  // Compare one expect line with an outcome, and return what differs
  function automatic string judge_expect(case_file c, case_expect e, case_result r);
    case_segment s;
    bit [31:0] start_seq;
    s = c.segments[e.segment - 1];
    start_seq = c.connections[int'(s.conn)].start_seq;
    if (r.words.size() != s.word_count()) return $sformatf("%0d payload words seen, %0d sent", r.words.size(), s.word_count());
    case (e.kind)
      "verdict": begin
        int first_word;
        int first_byte;
        if (e.words.size() == 1 && e.words[0] == "unparsed") begin
          foreach (r.words[w]) begin
            if (r.words[w].parsed || r.words[w].first_byte != 0) return {"parsed words:", r.show_words()};
          end
          return "";
        end
        if (e.words.size() != 3 || e.words[0] != "parsed") return "verdict unparsed, or verdict parsed WORD BYTE";
        first_word = int'(parse_number(e.words[1]));
        first_byte = int'(parse_number(e.words[2]));
        if (first_word >= r.words.size()) return {"no such word:", r.show_words()};
        foreach (r.words[w]) begin
          if (w < first_word && (r.words[w].parsed || r.words[w].first_byte != 0)) return {"words:", r.show_words()};
          if (w == first_word && (!r.words[w].parsed || r.words[w].first_byte != 5'(first_byte))) return {"words:", r.show_words()};
          if (w > first_word && (!r.words[w].parsed || r.words[w].first_byte != 0)) return {"words:", r.show_words()};
        end
        return "";
      end
      "marks": begin
        bit [31:0] wanted[$];
        string seen;
        foreach (r.words[w]) wanted.push_back('0);
        if (!(e.words.size() == 1 && e.words[0] == "none")) begin
          foreach (e.words[i]) begin
            int colon;
            int w;
            colon = -1;
            for (int k = 0; k < e.words[i].len(); k++) if (e.words[i][k] == ":") colon = k;
            if (colon < 1) return "marks none, or marks WORD:BYTE ...";
            w = int'(parse_number(e.words[i].substr(0, colon - 1)));
            if (w >= wanted.size()) return $sformatf("mark on word %0d of %0d", w, wanted.size());
            wanted[w][parse_number(e.words[i].substr(colon + 1, e.words[i].len() - 1))] = 1'b1;
          end
        end
        seen = "";
        foreach (r.words[w]) begin
          for (int b = 0; b < 32; b++) if (r.words[w].mark[b]) seen = {seen, $sformatf(" %0d:%0d", w, b)};
        end
        foreach (r.words[w]) begin
          if (((r.words[w].mark ^ wanted[w]) & r.words[w].mark_care) != 0) return {"marks seen:", seen};
        end
        return "";
      end
      "descriptors": begin
        if (!(e.words.size() == 1 && e.words[0] == "none")) return "descriptors none";
        if (r.descriptors.size() != 0) return {"descriptor seen: ", r.descriptors[0].show()};
        return "";
      end
      "descriptor": begin
        descriptor d;
        bit [31:0] wanted_start;
        if (e.words.size() != 3) return "descriptor START_OFFSET LENGTH HEADER_COUNT";
        if (r.descriptors.size() == 0) return "no descriptor left for it";
        d = r.descriptors.pop_front();
        wanted_start = start_seq + 32'(parse_number(e.words[0]));
        if (d.data[41:10] != wanted_start || d.data[83:52] != 32'(parse_number(e.words[1])) ||
            d.data[89:84] != 6'(parse_number(e.words[2])) || d.data[7:0] != s.conn) begin
          return {"descriptor seen: ", d.show()};
        end
        return "";
      end
      "entry": begin
        bit [1:0] wanted_sync;
        if (e.words.size() != 2 || (e.words[1] != "in" && e.words[1] != "out")) return "entry OFFSET in|out";
        if (!r.finished) return "the segment never ended";
        wanted_sync = (e.words[1] == "in") ? 2'd1 : 2'd2;
        if (r.expected_seq != start_seq + 32'(parse_number(e.words[0])) || r.sync != wanted_sync) begin
          return $sformatf("entry seen: expected offset %0d sync %0d", r.expected_seq - start_seq, r.sync);
        end
        return "";
      end
      default: return {"unknown outcome ", e.kind};
    endcase
  endfunction

  // Judge every expect line of one revision, then require every descriptor
  // to be expected. Returns the number of faults and prints each.
  function automatic int judge_case(case_file c, string revision, case_result results[$], output int checked);
    int faults;
    faults = 0;
    checked = 0;
    if (results.size() != c.segments.size()) begin
      $display("case %s revision %s: %0d segment outcomes for %0d segments", c.path, revision, results.size(),
               c.segments.size());
      return 1;
    end
    foreach (c.expects[i]) begin
      string wrong;
      case_expect e = c.expects[i];
      if (e.revision != "both" && e.revision != revision) continue;
      checked++;
      wrong = judge_expect(c, e, results[e.segment - 1]);
      if (wrong != "") begin
        $display("case %s revision %s: line %0d, segment %0d %s: %s", c.path, revision, e.line, e.segment, e.kind, wrong);
        faults++;
      end
    end
    foreach (results[i]) begin
      if (results[i].descriptors.size() != 0) begin
        $display("case %s revision %s: segment %0d made an unexpected descriptor: %s", c.path, revision, i + 1,
                 results[i].descriptors[0].show());
        faults++;
      end
    end
    if (checked == 0) begin
      $display("case %s revision %s: no outcome given", c.path, revision);
      faults++;
    end
    return faults;
  endfunction

endpackage
