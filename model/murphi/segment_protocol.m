-- Segment protocol and command crossing

const
  FAULT : 0;

  -- fault variants, each removes one fix
  REPLAY_AFTER_CORE_RESET : 1;
  SILENT_AFTER_CORE_RESET : 2;
  NO_WAIT_FOR_ACK_LOW : 3;
  NO_CANCEL_ON_EARLY_FALL : 4;
  ABANDON_IN_LANE : 5;
  LIVE_COMMAND_WORDS : 6;
  DONE_AFTER_CORE_RESET : 7;

  COMMANDS : 2;
  SEGMENTS : 3;
  RESETS : 1;
  SEQ_MOD : 8;

type
  command_t : 0..COMMANDS;
  seq_t : 0..SEQ_MOD - 1;
  length_t : 1..2;
  segment_id_t : 0..SEGMENTS;

  sync_t : enum { IN_SYNC, OUT_OF_SYNC };

  entry_t : record
    expected : seq_t;
    sync : sync_t;
  end;

  defect_t : enum { CLEAN, BAD_CHECKSUM, FRAMING, LENGTH };
  result_t : enum { DONE, TIMEOUT, DROPPED };

  apb_state_t : enum { APB_IDLE, APB_ARM, APB_REQUEST, APB_RELEASE };
  core_state_t : enum { CORE_IDLE, CORE_PENDING, CORE_LANE, CORE_ACK, CORE_WAIT_LOW };
  lane_state_t : enum { LANE_IDLE, LANE_SEGMENT, LANE_COMMAND };

  word_t : record
    sop : boolean;
    eop : boolean;
    framing : boolean;
    seq : seq_t;
    length : length_t;
    checksum_ok : boolean;
    defect : defect_t;
  end;

  intent_t : record
    seq : seq_t;
    length : length_t;
    defect : defect_t;
  end;

var
  -- APB domain
  apb_reset : boolean;
  apb_resets : 0..RESETS;
  apb_state : apb_state_t;
  busy : boolean;
  command : command_t;
  staged : command_t;
  req : boolean;
  ack_seen : boolean;

  -- core domain
  core_reset : boolean;
  core_resets : 0..RESETS;
  core_state : core_state_t;
  req_seen : boolean;
  core_words : command_t;
  orphan : boolean;
  ack : boolean;
  result : result_t;

  -- lane
  lane_state : lane_state_t;
  lane_words : command_t;
  lane_seq : seq_t;
  lane_length : length_t;
  lane_checksum_ok : boolean;
  lane_words_seen : 0..2;
  lane_framing : boolean;
  entry : entry_t;

  -- receive port
  rx_full : boolean;
  rx : word_t;

  -- sender
  sender_active : boolean;
  sender_words : length_t;
  sender_sent : 0..2;
  segments_sent : segment_id_t;
  intent : intent_t;

  -- reference
  issued : command_t;
  request_id : command_t;
  taken_id : command_t;
  lane_id : command_t;
  lane_defect : defect_t;
  result_id : command_t;
  ran : array [1..COMMANDS] of 0..2;
  golden : entry_t;

function command_seq(id : command_t) : seq_t;
begin
  return (3 * id) % SEQ_MOD;
end;

function after_command(e : entry_t; words : command_t) : entry_t;
var
  next : entry_t;
begin
  if words = 0 then
    return e;
  end;
  next.expected := command_seq(words);
  next.sync := IN_SYNC;
  return next;
end;

function after_segment(e : entry_t; seq : seq_t; length : length_t;
                       checksum_ok : boolean; broken : boolean) : entry_t;
var
  next : entry_t;
  ahead : seq_t;
  behind : seq_t;
begin
  next := e;
  if !checksum_ok | e.sync != IN_SYNC then
    return next;
  end;
  ahead := (seq + SEQ_MOD - e.expected) % SEQ_MOD;
  behind := (e.expected + SEQ_MOD - seq) % SEQ_MOD;
  if ahead = 0 then
    next.expected := (e.expected + length) % SEQ_MOD;
    if broken then
      next.sync := OUT_OF_SYNC;
    end;
  elsif ahead >= SEQ_MOD / 2 & behind >= length then
    -- retransmission, no change
  else
    next.sync := OUT_OF_SYNC;
  end;
  return next;
end;

function apb_may_act() : boolean;
begin
  -- An apb_clk level lasts at least nine core cycles, so the core has
  -- seen every change of req before the APB side can change it again.
  return core_reset | req_seen = req;
end;

procedure answer(kind : result_t; id : command_t);
begin
  ack := true;
  result := kind;
  result_id := id;
  core_state := CORE_ACK;
end;

procedure take_request();
begin
  core_words := staged;
  taken_id := request_id;
  core_state := CORE_PENDING;
end;

procedure clear_lane();
begin
  lane_state := LANE_IDLE;
  undefine lane_words;
  undefine lane_id;
  undefine lane_seq;
  undefine lane_length;
  undefine lane_checksum_ok;
  undefine lane_framing;
  undefine lane_defect;
  lane_words_seen := 0;
end;

procedure finish_segment();
begin
  -- apply the lane's own verdict
  entry := after_segment(entry, lane_seq, lane_length, lane_checksum_ok,
                         lane_framing | lane_words_seen != lane_length);

  -- apply the sender's intent to the reference
  golden := after_segment(golden, lane_seq, lane_length,
                          lane_defect != BAD_CHECKSUM,
                          lane_defect = FRAMING | lane_defect = LENGTH);
  clear_lane();
end;

startstate "reset released, connection set up"
begin
  apb_reset := false;
  apb_resets := 0;
  apb_state := APB_IDLE;
  busy := false;
  command := 0;
  staged := 0;
  req := false;
  ack_seen := false;

  core_reset := false;
  core_resets := 0;
  core_state := CORE_IDLE;
  req_seen := false;
  undefine core_words;
  orphan := false;
  ack := false;
  undefine result;
  undefine result_id;

  clear_lane();
  entry.expected := 0;
  entry.sync := IN_SYNC;

  rx_full := false;
  undefine rx;

  sender_active := false;
  undefine sender_words;
  sender_sent := 0;
  segments_sent := 0;
  undefine intent;

  issued := 0;
  request_id := 0;
  undefine taken_id;
  for i : 1..COMMANDS do
    ran[i] := 0;
  end;
  golden := entry;
end;

-- Software and APB side

rule "software writes CMD"
  apb_may_act() & !apb_reset & apb_state = APB_IDLE & !busy
  & issued < COMMANDS & !core_reset
==>
begin
  issued := issued + 1;
  command := issued;
  busy := true;
  apb_state := APB_ARM;
end;

rule "APB raises request"
  apb_may_act() & !apb_reset & apb_state = APB_ARM
  & (!ack_seen | FAULT = NO_WAIT_FOR_ACK_LOW)
==>
begin
  staged := command;
  request_id := command;
  req := true;
  apb_state := APB_REQUEST;
end;

-- Read the result at finish, as the RTL does. A short core reset can leave
-- ack_seen high across the reset, and the core keeps its result.
rule "APB takes the result"
  apb_may_act() & !apb_reset & apb_state = APB_REQUEST & ack_seen
==>
begin
  assert result_id = command "order: software reads another command's result";
  switch result
  case DONE:
    assert ran[command] = 1 "data: software reads done for a command that did not run";
  case TIMEOUT:
    assert ran[command] = 0 "data: software reads timeout for a command that ran";
  case DROPPED:
  end;

  busy := false;
  req := false;
  if FAULT = NO_WAIT_FOR_ACK_LOW then
    apb_state := APB_IDLE;
    undefine staged;
  else
    apb_state := APB_RELEASE;
  end;
end;

rule "APB sees acknowledge low"
  apb_may_act() & !apb_reset & apb_state = APB_RELEASE & !ack_seen
==>
begin
  apb_state := APB_IDLE;
  undefine staged;
end;

rule "APB samples acknowledge"
  apb_may_act() & !apb_reset & ack_seen != ack
==>
begin
  ack_seen := ack;
end;

rule "APB reset asserts"
  apb_may_act() & !apb_reset & apb_resets < RESETS
==>
begin
  apb_reset := true;
  apb_resets := apb_resets + 1;
  apb_state := APB_IDLE;
  busy := false;
  command := 0;
  staged := 0;
  req := false;
  ack_seen := false;
end;

rule "APB reset releases"
  apb_reset
==>
begin
  apb_reset := false;
end;

-- Core side of the crossing

rule "core sees request change"
  !core_reset & req_seen != req
==>
begin
  req_seen := req;

  if req then
    switch core_state
    case CORE_IDLE:
      take_request();
    case CORE_LANE:
      if !orphan then
        error "message: request rose while its command is in the lane";
      end;
    case CORE_WAIT_LOW:
    else
      error "message: request rose while the core holds a command";
    end;
  else
    switch core_state
    case CORE_PENDING:
      if FAULT != NO_CANCEL_ON_EARLY_FALL then
        core_state := CORE_IDLE;
        undefine core_words;
        undefine taken_id;
      end;
    case CORE_LANE:
      if FAULT = ABANDON_IN_LANE then
        core_state := CORE_IDLE;
      else
        orphan := true;
      end;
    case CORE_ACK:
      ack := false;
      undefine taken_id;
      core_state := CORE_IDLE;
    case CORE_WAIT_LOW:
      core_state := CORE_IDLE;
    else
      error "message: request fell while the core is idle";
    end;
  end;
end;

rule "command finds no slot"
  !core_reset & core_state = CORE_PENDING
==>
begin
  undefine core_words;
  answer(TIMEOUT, taken_id);
end;

rule "core reset asserts"
  !core_reset & core_resets < RESETS
==>
begin
  core_reset := true;
  core_resets := core_resets + 1;
  core_state := CORE_IDLE;
  req_seen := false;
  undefine core_words;
  undefine taken_id;
  orphan := false;
  ack := false;
  -- keep the result, which is out of the core reset
  clear_lane();
  rx_full := false;
  undefine rx;
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
  req_seen := req;

  -- answer a request left raised across the reset
  if req then
    switch FAULT
    case REPLAY_AFTER_CORE_RESET:
      take_request();
    case SILENT_AFTER_CORE_RESET:
      core_state := CORE_WAIT_LOW;
    case DONE_AFTER_CORE_RESET:
      answer(DONE, request_id);
    else
      answer(DROPPED, request_id);
    end;
  end;
end;

-- Lane

rule "command enters the lane"
  !core_reset & core_state = CORE_PENDING & lane_state = LANE_IDLE
==>
begin
  lane_state := LANE_COMMAND;
  if FAULT = LIVE_COMMAND_WORDS then
    lane_words := staged;
  else
    lane_words := core_words;
  end;
  lane_id := taken_id;
  undefine core_words;
  orphan := false;
  core_state := CORE_LANE;
end;

rule "command completes in the lane"
  !core_reset & lane_state = LANE_COMMAND
==>
begin
  assert ran[lane_id] = 0 "ownership: a command runs twice";
  ran[lane_id] := ran[lane_id] + 1;
  entry := after_command(entry, lane_words);
  golden := after_command(golden, lane_id);
  clear_lane();

  switch core_state
  case CORE_LANE:
    if orphan then
      orphan := false;
      core_state := CORE_IDLE;
      undefine taken_id;
      if req_seen then
        take_request();
      end;
    else
      answer(DONE, taken_id);
    end;
  else
    error "ownership: a command completes that the core does not hold";
  end;
end;

rule "lane takes a word"
  !core_reset & rx_full & lane_state != LANE_COMMAND
==>
begin
  if lane_state = LANE_IDLE & !rx.sop then
    -- discard a word outside a segment
  elsif lane_state = LANE_SEGMENT & rx.sop then
    error "message: sop while a segment is open";
  else
    if rx.sop then
      lane_state := LANE_SEGMENT;
      lane_seq := rx.seq;
      lane_length := rx.length;
      lane_checksum_ok := rx.checksum_ok;
      lane_framing := false;
      lane_defect := rx.defect;
      lane_words_seen := 0;
    end;
    lane_words_seen := lane_words_seen + 1;
    lane_framing := lane_framing | rx.framing;
    if rx.eop then
      finish_segment();
    end;
  end;
  rx_full := false;
  undefine rx;
end;

-- Sender

ruleset offset : 0..3; length : length_t; defect : defect_t do
  rule "sender picks a segment"
    !sender_active & segments_sent < SEGMENTS
  ==>
  begin
    segments_sent := segments_sent + 1;
    intent.seq := (golden.expected + SEQ_MOD - 2 + offset) % SEQ_MOD;
    intent.length := length;
    intent.defect := defect;
    sender_active := true;
    sender_sent := 0;
    if defect = LENGTH then
      sender_words := 3 - length;
    else
      sender_words := length;
    end;
  end;
end;

rule "sender sends a word"
  sender_active & !rx_full & !core_reset
==>
begin
  rx_full := true;
  rx.sop := sender_sent = 0;
  rx.eop := sender_sent + 1 = sender_words;
  rx.framing := rx.eop & intent.defect = FRAMING;
  if rx.sop then
    rx.seq := intent.seq;
    rx.length := intent.length;
    rx.checksum_ok := intent.defect != BAD_CHECKSUM;
    rx.defect := intent.defect;
  else
    undefine rx.seq;
    undefine rx.length;
    undefine rx.checksum_ok;
    undefine rx.defect;
  end;
  sender_sent := sender_sent + 1;
  if rx.eop then
    sender_active := false;
    sender_sent := 0;
    undefine sender_words;
    undefine intent;
  end;
end;

-- Checks

invariant "data: entry holds what the last command and in-order segments imply"
  entry = golden;

liveness "deadlock: every command is answered"
  !busy;
