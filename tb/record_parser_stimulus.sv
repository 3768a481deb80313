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
    bit        no_eop;

    function new();
      conn = 0;
      seq = 0;
      length = 0;
      csum_ok = 1;
      word_count = 0;
      idle_after = 0;
      no_eop = 0;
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
        beat.sop = w == 0;
        beat.eop = (w == words.size() - 1) && !seg.no_eop;
        beat.conn = seg.conn;
        beat.seq = seg.seq;
        beat.length = seg.length;
        beat.csum_ok = seg.csum_ok;
        beat.owner = seg.conn;
        beats[l].push_back(beat);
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
      result = 0;
      entry = 0;
      error = 0;
      waits = 0;
      outcome = 0;
      done = 0;
    endfunction
  endclass

endpackage
