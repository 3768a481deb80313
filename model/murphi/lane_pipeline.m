-- Lane state pipeline

const
  FAULT : 0;

  -- 0 for the base revision, 1 for revision B, which parses the part of an
  -- overlapping segment beyond the expected sequence
  REVISION : 0;

  -- fault variants, each removes one fix
  NO_IDLE_AFTER_STALL : 1;
  NO_FRAMING_FORWARD : 2;
  NO_CAPTURE_IN_STALL : 3;
  BUFFER_WRITES_DURING_READ : 4;
  IDLE_WAITS_FOR_EMPTY_PORT : 5;
  NO_RECORD_FORWARD : 6;
  NO_BUFFER_COMPARE : 7;
  SKIP_LOADED_EARLY : 8;

  CONNECTIONS : 2;
  SEGMENTS : 3;
  OPS : SEGMENTS + 1;
  COMMAND : OPS;
  SEQ_MOD : 4;
  RECORD_MOD : 2;
  COMMAND_SEQ : 2;
  LAST_STAGE : 6;

type
  conn_t : scalarset(CONNECTIONS);
  seq_t : 0..SEQ_MOD - 1;
  record_t : 0..RECORD_MOD - 1;
  words_t : 1..2;
  word_index_t : 0..2;
  op_id_t : 1..OPS;
  position_t : 0..OPS;
  stage_id_t : 0..LAST_STAGE;
  where_t : 0..LAST_STAGE + 1;

  source_t : enum { FROM_MACRO, FROM_BUFFER, FROM_OP, HELD };

  entry_t : record
    expected : seq_t;
    in_sync : boolean;
    progress : record_t;
  end;

  west_t : record
    expected : seq_t;
    in_sync : boolean;
  end;

  west_buffer_t : record
    valid : boolean;
    written : boolean;
    conn : conn_t;
    data : west_t;
  end;

  east_buffer_t : record
    valid : boolean;
    written : boolean;
    conn : conn_t;
    data : record_t;
  end;

  token_t : record
    valid : boolean;
    op : op_id_t;
    word : words_t;
    eop : boolean;
    skip : 0..1;
  end;

  slot_t : record
    op : op_id_t;
    word : words_t;
    eop : boolean;
  end;

  op_t : record
    -- sideband and abstract payload
    conn : conn_t;
    seq : seq_t;
    words : words_t;
    framing_word : word_index_t;

    -- pipeline context
    position : position_t;
    source : source_t;
    source_op : op_id_t;
    captured : entry_t;
    verdict_taken : boolean;
    parse : boolean;
    seq_fail : boolean;
    expected_in : seq_t;
    in_sync_in : boolean;
    locator_started : boolean;
    progress_in : record_t;
    parsed_words : word_index_t;
    framed : boolean;

    -- reference
    golden_parse : boolean;
    golden_after : entry_t;
  end;

  command_state_t : enum { COMMAND_NONE, COMMAND_WAITING, COMMAND_ISSUED };

var
  -- skip register of the sequence check, written as a first word leaves L3,
  -- and its next value within a clock cycle. A word takes its skip flag from
  -- it as it leaves L3, and the segment's first parsed word reads its offset
  -- in L5.
  skip_owner : op_id_t;
  skip_words : 0..1;
  skip_next_owner : op_id_t;
  skip_next_words : 0..1;

  stage : array [stage_id_t] of token_t;
  slice : array [0..1] of slot_t;
  slice_count : 0..2;
  rx_ready : boolean;
  idle_hold : boolean;
  segment_open : boolean;

  west : array [conn_t] of west_t;
  east : array [conn_t] of record_t;
  west_buffer : west_buffer_t;
  east_buffer : east_buffer_t;
  macro_out_valid : boolean;
  west_out : west_t;
  east_out : record_t;

  op : array [op_id_t] of op_t;
  command_state : command_state_t;
  entered : position_t;
  retired : position_t;

  segments_chosen : 0..SEGMENTS;
  sender_pushed : word_index_t;
  sender_busy : boolean;

  golden : array [conn_t] of entry_t;

function command_entry() : entry_t;
var
  e : entry_t;
begin
  e.expected := COMMAND_SEQ;
  e.in_sync := true;
  e.progress := 0;
  return e;
end;

function is_retransmission(seq : seq_t; expected : seq_t; words : words_t) : boolean;
var
  ahead : seq_t;
  behind : seq_t;
begin
  ahead := (seq + SEQ_MOD - expected) % SEQ_MOD;
  behind := (expected + SEQ_MOD - seq) % SEQ_MOD;
  return ahead >= SEQ_MOD / 2 & behind >= words;
end;

function is_overlap(seq : seq_t; expected : seq_t; words : words_t) : boolean;
var
  ahead : seq_t;
  behind : seq_t;
begin
  ahead := (seq + SEQ_MOD - expected) % SEQ_MOD;
  behind := (expected + SEQ_MOD - seq) % SEQ_MOD;
  return REVISION = 1 & ahead >= SEQ_MOD / 2 & behind < words;
end;

-- Apply one op to its starting entry
function apply_op(i : op_id_t; start : entry_t) : entry_t;
var
  e : entry_t;
begin
  e := start;
  if op[i].verdict_taken then
    if i = COMMAND then
      return command_entry();
    end;
    if op[i].parse then
      e.expected := (op[i].seq + op[i].words) % SEQ_MOD;
    else
      e.expected := op[i].expected_in;
    end;
    e.in_sync := op[i].in_sync_in & !op[i].seq_fail;
  end;
  if op[i].locator_started then
    e.progress := (op[i].progress_in + op[i].parsed_words) % RECORD_MOD;
  end;
  if op[i].framed then
    e.in_sync := false;
  end;
  return e;
end;

-- Replay the forwarding chain
function output(i : op_id_t) : entry_t;
var
  chain : array [1..OPS] of op_id_t;
  length : 0..OPS;
  k : op_id_t;
  e : entry_t;
begin
  length := 0;
  k := i;
  while op[k].source = FROM_OP do
    length := length + 1;
    chain[length] := k;
    k := op[k].source_op;
  end;
  e := apply_op(k, op[k].captured);
  for j := OPS to 1 by -1 do
    if j <= length then
      e := apply_op(chain[j], e);
    end;
  end;
  return e;
end;

function input(i : op_id_t) : entry_t;
begin
  if op[i].source = FROM_OP then
    return output(op[i].source_op);
  end;
  return op[i].captured;
end;

function eop_stage(i : op_id_t) : where_t;
begin
  for k := LAST_STAGE to 0 by -1 do
    if stage[k].valid & stage[k].op = i & stage[k].eop then
      return k;
    end;
  end;
  return LAST_STAGE + 1;
end;

procedure clear_token(var t : token_t);
begin
  t.valid := false;
  undefine t.op;
  undefine t.word;
  undefine t.eop;
  undefine t.skip;
end;

procedure clear_op(i : op_id_t);
begin
  undefine op[i];
end;

-- Record the reference at L0
procedure enter(i : op_id_t);
var
  g : entry_t;
  skip : 0..SEQ_MOD - 1;
begin
  entered := entered + 1;
  op[i].position := entered;
  op[i].verdict_taken := false;
  op[i].locator_started := false;
  op[i].framed := false;
  g := golden[op[i].conn];

  if i = COMMAND then
    g := command_entry();
  elsif g.in_sync & (op[i].seq = g.expected | is_overlap(op[i].seq, g.expected, op[i].words)) then
    op[i].golden_parse := true;
    skip := (g.expected + SEQ_MOD - op[i].seq) % SEQ_MOD;
    g.expected := (op[i].seq + op[i].words) % SEQ_MOD;
    for w := 1 to 2 do
      if w <= op[i].words & w > skip & g.in_sync then
        if w = op[i].framing_word then
          g.in_sync := false;
        else
          g.progress := (g.progress + 1) % RECORD_MOD;
        end;
      end;
    end;
  else
    op[i].golden_parse := false;
    if g.in_sync & !is_retransmission(op[i].seq, g.expected, op[i].words) then
      g.in_sync := false;
    end;
  end;

  op[i].golden_after := g;
  golden[op[i].conn] := g;
end;

-- Compare in L1
procedure compare(i : op_id_t);
var
  conn : conn_t;
  best : position_t;
  where : where_t;
begin
  conn := op[i].conn;
  best := 0;
  undefine op[i].source_op;

  for j : op_id_t do
    if j != i & !isundefined(op[j].position) then
      if op[j].conn = conn & op[j].position < op[i].position
         & op[j].position > best then
        where := eop_stage(j);
        if where >= 2 & where <= 5 then
          best := op[j].position;
          op[i].source_op := j;
          if where = 5 then
            op[i].source := FROM_BUFFER;
          else
            op[i].source := FROM_OP;
          end;
        end;
      end;
    end;
  end;

  if best = 0 then
    undefine op[i].source_op;
    if west_buffer.valid & !west_buffer.written & west_buffer.conn = conn
       & FAULT != NO_BUFFER_COMPARE then
      op[i].source := FROM_BUFFER;
    else
      op[i].source := FROM_MACRO;
    end;
  elsif op[i].source = FROM_BUFFER then
    undefine op[i].source_op;
  end;
end;

procedure capture(i : op_id_t);
begin
  if op[i].source = FROM_MACRO then
    assert macro_out_valid "data: read data used while the macro output is unknown";
    op[i].captured.expected := west_out.expected;
    op[i].captured.in_sync := west_out.in_sync;
    op[i].captured.progress := east_out;
  else
    op[i].captured.expected := west_buffer.data.expected;
    op[i].captured.in_sync := west_buffer.data.in_sync;
    op[i].captured.progress := east_buffer.data;
  end;
  op[i].source := HELD;
end;

procedure take_verdict(i : op_id_t);
var
  e : entry_t;
begin
  op[i].verdict_taken := true;
  if REVISION = 1 then
    skip_next_owner := i;
    skip_next_words := 0;
  end;
  if i = COMMAND then
    return;
  end;
  e := input(i);
  op[i].expected_in := e.expected;
  op[i].in_sync_in := e.in_sync;
  if FAULT = NO_RECORD_FORWARD then
    op[i].progress_in := e.progress;
  end;
  op[i].parse := e.in_sync & (op[i].seq = e.expected | is_overlap(op[i].seq, e.expected, op[i].words));
  op[i].seq_fail := e.in_sync & !op[i].parse
                    & !is_retransmission(op[i].seq, e.expected, op[i].words);
  if REVISION = 1 & op[i].parse & op[i].seq != e.expected then
    skip_next_words := 1;
  end;
  if FAULT = SKIP_LOADED_EARLY then
    skip_owner := skip_next_owner;
    skip_words := skip_next_words;
    undefine skip_next_owner;
    undefine skip_next_words;
  end;
end;

procedure load_buffers(i : op_id_t);
var
  e : entry_t;
begin
  e := output(i);
  assert e = op[i].golden_after "data: entry written differs from the reference";
  assert !west_buffer.valid | west_buffer.written
    "write lost: a write buffer is loaded before it has written";

  west_buffer.valid := true;
  west_buffer.written := false;
  west_buffer.conn := op[i].conn;
  west_buffer.data.expected := e.expected;
  west_buffer.data.in_sync := e.in_sync;
  east_buffer.valid := true;
  east_buffer.written := false;
  east_buffer.conn := op[i].conn;
  east_buffer.data := e.progress;

  -- hand the final entry to followers
  for j : op_id_t do
    if !isundefined(op[j].source) then
      if op[j].source = FROM_OP & op[j].source_op = i then
        op[j].captured := e;
        op[j].source := HELD;
        undefine op[j].source_op;
      end;
    end;
  end;
  clear_op(i);
  retired := retired + 1;
end;

-- Locate records in L5
procedure locate(t : token_t);
var
  i : op_id_t;
  e : entry_t;
  skip : 0..1;
begin
  i := t.op;
  if i != COMMAND then
    -- the word's own flag, and the skip register must still hold this
    -- segment's offset at its first parsed word
    skip := 0;
    if REVISION = 1 then
      skip := t.skip;
      if t.word = skip + 1 then
        assert !isundefined(skip_owner) & skip_owner = i "order: a segment's first parsed word sees another segment's offset";
      end;
    end;
    if t.word = 1 then
      op[i].locator_started := true;
      if FAULT != NO_RECORD_FORWARD then
        e := input(i);
        op[i].progress_in := e.progress;
      end;
      op[i].parsed_words := 0;
      op[i].framed := false;
    end;
    if op[i].parse & !op[i].framed & t.word > skip then
      if t.word = op[i].framing_word then
        op[i].framed := true;

        -- cancel followers in L3 and L4
        if FAULT != NO_FRAMING_FORWARD then
          for k := 3 to 4 do
            if stage[k].valid & stage[k].word = 1 & stage[k].op != COMMAND then
              if op[stage[k].op].conn = op[i].conn then
                op[stage[k].op].parse := false;
                op[stage[k].op].seq_fail := true;
              end;
            end;
          end;
        end;
      else
        op[i].parsed_words := op[i].parsed_words + 1;
      end;
    end;
  end;
  if t.eop then
    load_buffers(i);
  end;
end;

procedure write_buffers(reading : boolean);
begin
  if west_buffer.valid & !west_buffer.written then
    if !reading | FAULT = BUFFER_WRITES_DURING_READ then
      assert !reading "port: a macro is read and written in one cycle";
      west[west_buffer.conn] := west_buffer.data;
      west_buffer.written := true;
      east[east_buffer.conn] := east_buffer.data;
      east_buffer.written := true;
    end;
  end;
end;

procedure load_l0();
var
  head : slot_t;
begin
  clear_token(stage[0]);

  if idle_hold then
    if FAULT != IDLE_WAITS_FOR_EMPTY_PORT | slice_count = 0 then
      idle_hold := false;
    end;
    return;
  end;

  -- a command takes the slot between segments
  if command_state = COMMAND_WAITING & !segment_open then
    stage[0].valid := true;
    stage[0].op := COMMAND;
    stage[0].word := 1;
    stage[0].eop := true;
    enter(COMMAND);
    command_state := COMMAND_ISSUED;
    idle_hold := true;
    return;
  end;

  if slice_count > 0 then
    head := slice[0];
    if slice_count = 2 then
      slice[0] := slice[1];
    else
      undefine slice[0];
    end;
    undefine slice[1];
    slice_count := slice_count - 1;

    stage[0].valid := true;
    stage[0].op := head.op;
    stage[0].word := head.word;
    stage[0].eop := head.eop;
    if head.word = 1 then
      enter(head.op);
    end;
    segment_open := !head.eop;
    idle_hold := head.eop;
  end;
end;

procedure restart();
begin
  for k : stage_id_t do
    clear_token(stage[k]);
  end;
  undefine slice;
  slice_count := 0;
  rx_ready := true;
  idle_hold := false;
  segment_open := false;

  for c : conn_t do
    west[c].expected := 0;
    west[c].in_sync := true;
    east[c] := 0;
    golden[c].expected := 0;
    golden[c].in_sync := true;
    golden[c].progress := 0;
  end;
  undefine west_buffer;
  west_buffer.valid := false;
  undefine east_buffer;
  east_buffer.valid := false;
  macro_out_valid := false;
  undefine west_out;
  undefine east_out;

  undefine op;
  undefine skip_owner;
  undefine skip_words;
  undefine skip_next_owner;
  undefine skip_next_words;
  command_state := COMMAND_NONE;
  entered := 0;
  retired := 0;

  segments_chosen := 0;
  sender_pushed := 0;
  sender_busy := false;
end;

startstate "entries set up"
begin
  restart();
end;

-- Start again once everything has passed, so that only a stuck state
-- is reported as a deadlock.
rule "all segments and the command have passed"
  retired = OPS & !stage[1].valid & !stage[2].valid & !stage[3].valid
  & !stage[4].valid & !stage[5].valid & !stage[6].valid & west_buffer.written
==>
begin
  restart();
end;

-- Sender and software

-- Revision B adds segments that start one below the expected sequence (ahead
-- 2), which overlap it when they are two words long
ruleset conn : conn_t; ahead : 0..2; words : words_t; framing_word : word_index_t do
  rule "sender picks a segment"
    !sender_busy & segments_chosen < SEGMENTS & framing_word <= words
    & (ahead < 2 | REVISION = 1)
  ==>
  begin
    segments_chosen := segments_chosen + 1;
    op[segments_chosen].conn := conn;
    if ahead = 2 then
      op[segments_chosen].seq := (golden[conn].expected + SEQ_MOD - 1) % SEQ_MOD;
    else
      op[segments_chosen].seq := (golden[conn].expected + ahead) % SEQ_MOD;
    end;
    op[segments_chosen].words := words;
    op[segments_chosen].framing_word := framing_word;
    sender_busy := true;
    sender_pushed := 0;
  end;
end;

ruleset conn : conn_t do
  rule "software issues a command"
    command_state = COMMAND_NONE
  ==>
  begin
    op[COMMAND].conn := conn;
    op[COMMAND].words := 1;
    command_state := COMMAND_WAITING;
  end;
end;

-- One core clock cycle

ruleset advance : boolean; push : boolean do
  rule "clock"
    !push | (rx_ready & sender_busy)
  ==>
  var
    reading : boolean;
    next_valid : boolean;
    next_west : west_t;
    next_east : record_t;
    pushed : slot_t;
    i : op_id_t;
  begin
    reading := advance & stage[1].valid & stage[1].word = 1;
    next_valid := false;

    -- capture read data in the cycle after the read
    if stage[2].valid & stage[2].word = 1 then
      i := stage[2].op;
      if op[i].source = FROM_MACRO | op[i].source = FROM_BUFFER then
        if advance | FAULT != NO_CAPTURE_IN_STALL then
          capture(i);
        end;
      end;
    end;

    -- drain the write buffers in a cycle without a read
    write_buffers(reading);

    if advance then
      -- L1 compare and read
      if reading then
        i := stage[1].op;
        compare(i);
        next_valid := true;
        next_west := west[op[i].conn];
        next_east := east[op[i].conn];
      end;

      -- L3 verdict, and the skip flag of the word leaving L3
      if stage[3].valid & stage[3].word = 1 then
        take_verdict(stage[3].op);
      end;
      if stage[3].valid then
        stage[3].skip := 0;
        if REVISION = 1 & stage[3].word = 1 & stage[3].op != COMMAND then
          if FAULT = SKIP_LOADED_EARLY then
            stage[3].skip := skip_words;
          else
            stage[3].skip := skip_next_words;
          end;
        end;
      end;

      -- L5 locator and end of segment
      if stage[5].valid then
        locate(stage[5]);
      end;

      -- verdict leaves L4, and the locator takes the offset
      if stage[4].valid & stage[4].word = 1 & stage[4].op != COMMAND then
        i := stage[4].op;
        assert op[i].parse = op[i].golden_parse
          "order: a verdict does not use the state that earlier segments left";
        if REVISION = 1 then
          assert !isundefined(skip_owner) & skip_owner = i "order: a segment's start sees another segment's offset";
        end;
      end;

      -- the skip register takes the verdict at the clock edge, after L5 has read it
      if !isundefined(skip_next_owner) then
        skip_owner := skip_next_owner;
        skip_words := skip_next_words;
        undefine skip_next_owner;
        undefine skip_next_words;
      end;

      -- shift
      for k := LAST_STAGE to 1 by -1 do
        stage[k] := stage[k - 1];
      end;
      load_l0();
    elsif FAULT = NO_IDLE_AFTER_STALL then
      idle_hold := false;
    end;

    -- macro output is known only in the cycle after a read
    macro_out_valid := next_valid;
    if next_valid then
      west_out := next_west;
      east_out := next_east;
    else
      undefine west_out;
      undefine east_out;
    end;

    -- receive slice
    if push then
      sender_pushed := sender_pushed + 1;
      pushed.op := segments_chosen;
      pushed.word := sender_pushed;
      pushed.eop := sender_pushed = op[segments_chosen].words;
      slice[slice_count] := pushed;
      slice_count := slice_count + 1;
      if pushed.eop then
        sender_busy := false;
        sender_pushed := 0;
      end;
      rx_ready := slice_count < 2 & !pushed.eop;
    else
      rx_ready := slice_count < 2;
    end;
  end;
end;

