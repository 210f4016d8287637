-- Ack/Nak replay protocol

const
  SEQ_MOD : 8;
  DUPLICATE_SPAN : 4;
  MAX_UNACKED : 3;
  BUFFER_BEATS : 4;
  DATA_MOD : 16;
  CHANNEL_DEPTH : 1;
  REVERSE_MOD : 4;
  REVERSE_WINDOW : 1;

  -- Set false to reproduce DR-6: the nullified TLP stays in the buffer.
  TAKE_BACK : true;

  -- Set false to reproduce DR-7: replayed beats carry their stored DLLP slot.
  FRESH_DLLP_SLOT : true;

type
  seq_t : 0..SEQ_MOD-1;
  reverse_seq_t : 0..REVERSE_MOD-1;
  data_t : 0..DATA_MOD-1;
  beats_t : 1..2;
  held_t : 0..MAX_UNACKED;
  entry_index_t : 0..MAX_UNACKED-1;
  channel_index_t : 0..CHANNEL_DEPTH-1;
  channel_count_t : 0..CHANNEL_DEPTH;

  tlp_status_t : enum { GOOD, BAD_LCRC, NULLIFIED };
  outcome_t : enum { DELIVER, CORRUPT, DROP };
  dllp_kind_t : enum { ACK, NAK };
  send_mode_t : enum { IDLE, SEND_NEW, SEND_REPLAY };

  -- one TLP end or one DLLP-only beat, block to far end
  link_message_t : record
    has_tlp : boolean;
    seq : seq_t;
    data : data_t;
    status : tlp_status_t;
    has_ack : boolean;
    ack_seq : reverse_seq_t;
  end;

  -- Ack or Nak, far end to block
  dllp_message_t : record
    kind : dllp_kind_t;
    seq : seq_t;
  end;

  replay_entry_t : record
    data : data_t;
    complete : boolean;
    nullified : boolean;
    has_ack : boolean;
    ack_seq : reverse_seq_t;
  end;

var
  -- block transmitter
  next_seq : seq_t;
  next_data : data_t;
  acked_seq : seq_t;
  held : held_t;
  buffer : array [entry_index_t] of replay_entry_t;
  send_mode : send_mode_t;
  send_seq : seq_t;
  send_data : data_t;
  send_sent : beats_t;
  replaying : boolean;
  replay_again : boolean;
  replay_index : held_t;

  -- block receiver, reduced to its Ack state
  block_accepted : reverse_seq_t;
  block_ack_owed : boolean;

  -- far end receiver
  expected_seq : seq_t;
  expected_data : data_t;
  nak_outstanding : boolean;
  nak_owed : boolean;
  ack_owed : boolean;

  -- far end transmitter, reduced to its window
  reverse_next : reverse_seq_t;
  reverse_acked : reverse_seq_t;

  -- lossy channels
  link : array [channel_index_t] of link_message_t;
  link_count : channel_count_t;
  dllps : array [channel_index_t] of dllp_message_t;
  dllp_count : channel_count_t;

function seq_step(value : seq_t; step : 0..SEQ_MOD) : seq_t;
begin
  return (value + step) % SEQ_MOD;
end;

function seq_distance(origin : seq_t; target : seq_t) : seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function reverse_distance(origin : reverse_seq_t; target : reverse_seq_t) : reverse_seq_t;
begin
  return (target + REVERSE_MOD - origin) % REVERSE_MOD;
end;

function data_distance(origin : data_t; target : data_t) : data_t;
begin
  return (target + DATA_MOD - origin) % DATA_MOD;
end;

-- Payload length in beats follows the data, so 1- and 2-beat TLPs alternate.
function tlp_beats(data : data_t) : beats_t;
begin
  return 1 + data % 2;
end;

function complete_count() : held_t;
begin
  if send_mode = SEND_NEW then
    return held - 1;
  else
    return held;
  endif;
end;

function beats_held() : 0..2 * MAX_UNACKED;
var total : 0..2 * MAX_UNACKED;
begin
  total := 0;
  for i : entry_index_t do
    if i < held then
      total := total + tlp_beats(buffer[i].data);
    endif;
  endfor;
  return total;
end;

-- Channel helpers

procedure push_link(has_tlp : boolean; seq : seq_t; data : data_t;
                    status : tlp_status_t; outcome : outcome_t;
                    has_ack : boolean; ack_seq : reverse_seq_t);
begin
  assert link_count < CHANNEL_DEPTH "link overflow";
  if outcome = DROP then
    return;
  endif;
  undefine link[link_count];
  link[link_count].has_tlp := has_tlp;
  if has_tlp then
    link[link_count].seq := seq;
    link[link_count].data := data;
    if outcome = CORRUPT then
      link[link_count].status := BAD_LCRC;
    else
      link[link_count].status := status;
    endif;
  endif;
  link[link_count].has_ack := has_ack & outcome = DELIVER;
  if has_ack & outcome = DELIVER then
    link[link_count].ack_seq := ack_seq;
  endif;
  link_count := link_count + 1;
end;

procedure pop_link();
begin
  for i : channel_index_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    endif;
  endfor;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure pop_dllp();
begin
  for i : channel_index_t do
    if i + 1 < dllp_count then
      dllps[i] := dllps[i + 1];
    endif;
  endfor;
  dllp_count := dllp_count - 1;
  undefine dllps[dllp_count];
end;

procedure purge(count : held_t);
begin
  for i : entry_index_t do
    if i < count then
      assert buffer[i].complete "purge of a TLP still being sent";
    endif;
  endfor;
  for i : entry_index_t do
    if i + count < held then
      buffer[i] := buffer[i + count];
    endif;
  endfor;
  for i : entry_index_t do
    if i >= held - count then
      undefine buffer[i];
    endif;
  endfor;
  held := held - count;
  acked_seq := seq_step(acked_seq, count);
  if replay_index > count then
    replay_index := replay_index - count;
  else
    replay_index := 0;
  endif;
end;

-- Block's own Ack for the slot of the beat leaving now
procedure take_block_ack(var has_ack : boolean; var ack_seq : reverse_seq_t);
begin
  has_ack := block_ack_owed;
  if block_ack_owed then
    ack_seq := block_accepted;
    block_ack_owed := false;
  else
    undefine ack_seq;
  endif;
end;

-- A Nak or expiry during a replay starts one more replay after it, from
-- the oldest TLP left.
procedure finish_replay_check();
begin
  if replaying & send_mode = IDLE & replay_index = complete_count() then
    replay_index := 0;
    if replay_again & held > 0 then
      replay_again := false;
    else
      replaying := false;
      replay_again := false;
    endif;
  endif;
end;

-- Replay start on Nak or timer expiry

procedure start_replay(outcome : outcome_t);
var has_ack : boolean;
var ack_seq : reverse_seq_t;
begin
  if replaying then
    replay_again := true;
    finish_replay_check();
    return;
  endif;

  -- End a half-sent new TLP as nullified and take it back, so that it is
  -- sent again after the replay under the same sequence number.
  if send_mode = SEND_NEW then
    take_block_ack(has_ack, ack_seq);
    push_link(true, send_seq, send_data, NULLIFIED, outcome, has_ack, ack_seq);
    if TAKE_BACK then
      held := held - 1;
      undefine buffer[held];
      next_seq := send_seq;
      next_data := send_data;
    else
      buffer[held - 1].complete := true;
      buffer[held - 1].nullified := true;
    endif;
    send_mode := IDLE;
    undefine send_seq;
    undefine send_data;
    undefine send_sent;
  endif;
  replaying := true;
  replay_index := 0;
  finish_replay_check();
end;

startstate
begin
  next_seq := 0;
  next_data := 0;
  acked_seq := SEQ_MOD - 1;
  held := 0;
  undefine buffer;
  send_mode := IDLE;
  undefine send_seq;
  undefine send_data;
  undefine send_sent;
  replaying := false;
  replay_again := false;
  replay_index := 0;

  block_accepted := REVERSE_MOD - 1;
  block_ack_owed := false;

  expected_seq := 0;
  expected_data := 0;
  nak_outstanding := false;
  nak_owed := false;
  ack_owed := false;

  reverse_next := 0;
  reverse_acked := REVERSE_MOD - 1;

  undefine link;
  link_count := 0;
  undefine dllps;
  dllp_count := 0;
end;

-- Block transmitter

ruleset outcome : outcome_t do

  rule "start new TLP"
    send_mode = IDLE & !replaying & link_count < CHANNEL_DEPTH
    & held < MAX_UNACKED
    & beats_held() + tlp_beats(next_data) <= BUFFER_BEATS
  ==>
  var has_ack : boolean;
  var ack_seq : reverse_seq_t;
  begin
    undefine buffer[held];
    buffer[held].data := next_data;
    buffer[held].nullified := false;
    held := held + 1;

    if tlp_beats(next_data) = 1 then
      buffer[held - 1].complete := true;
      take_block_ack(has_ack, ack_seq);
      if !FRESH_DLLP_SLOT then
        buffer[held - 1].has_ack := has_ack;
        if has_ack then
          buffer[held - 1].ack_seq := ack_seq;
        endif;
      endif;
      push_link(true, next_seq, next_data, GOOD, outcome, has_ack, ack_seq);
    else
      buffer[held - 1].complete := false;
      send_mode := SEND_NEW;
      send_seq := next_seq;
      send_data := next_data;
      send_sent := 1;
    endif;

    next_seq := seq_step(next_seq, 1);
    next_data := (next_data + 1) % DATA_MOD;
  end;

  rule "start replayed TLP"
    send_mode = IDLE & replaying & replay_index < complete_count()
    & link_count < CHANNEL_DEPTH
  ==>
  var entry : replay_entry_t;
  var status : tlp_status_t;
  var has_ack : boolean;
  var ack_seq : reverse_seq_t;
  var seq : seq_t;
  begin
    entry := buffer[replay_index];
    seq := seq_step(acked_seq, replay_index + 1);
    replay_index := replay_index + 1;

    if tlp_beats(entry.data) = 1 then
      if entry.nullified then
        status := NULLIFIED;
      else
        status := GOOD;
      endif;
      if FRESH_DLLP_SLOT then
        take_block_ack(has_ack, ack_seq);
      else
        has_ack := entry.has_ack;
        if has_ack then
          ack_seq := entry.ack_seq;
        endif;
      endif;
      push_link(true, seq, entry.data, status, outcome, has_ack, ack_seq);
    else
      send_mode := SEND_REPLAY;
      send_seq := seq;
      send_data := entry.data;
      send_sent := 1;
    endif;
    finish_replay_check();
  end;

  rule "send last beat"
    send_mode != IDLE & link_count < CHANNEL_DEPTH
  ==>
  var status : tlp_status_t;
  var has_ack : boolean;
  var ack_seq : reverse_seq_t;
  var stored : boolean;
  var index : entry_index_t;
  begin
    status := GOOD;
    take_block_ack(has_ack, ack_seq);
    if send_mode = SEND_NEW then
      buffer[held - 1].complete := true;
      if !FRESH_DLLP_SLOT then
        buffer[held - 1].has_ack := has_ack;
        if has_ack then
          buffer[held - 1].ack_seq := ack_seq;
        endif;
      endif;
    else
      -- Look the stored copy up by sequence, because an Ack can purge it
      -- while its beats are read.
      stored := false;
      for i : entry_index_t do
        if i < held & seq_step(acked_seq, i + 1) = send_seq then
          stored := true;
          index := i;
        endif;
      endfor;
      if stored then
        if buffer[index].nullified then
          status := NULLIFIED;
        endif;
        if !FRESH_DLLP_SLOT then
          block_ack_owed := block_ack_owed | has_ack;
          has_ack := buffer[index].has_ack;
          if has_ack then
            ack_seq := buffer[index].ack_seq;
          endif;
        endif;
      endif;
    endif;
    push_link(true, send_seq, send_data, status, outcome, has_ack, ack_seq);

    send_mode := IDLE;
    undefine send_seq;
    undefine send_data;
    undefine send_sent;
    finish_replay_check();
  end;

  rule "send DLLP-only beat"
    block_ack_owed & send_mode = IDLE & link_count < CHANNEL_DEPTH
  ==>
  var has_ack : boolean;
  var ack_seq : reverse_seq_t;
  begin
    take_block_ack(has_ack, ack_seq);
    push_link(false, 0, 0, GOOD, outcome, has_ack, ack_seq);
  end;

  rule "replay timer expires"
    held > 0 & (send_mode != SEND_NEW | link_count < CHANNEL_DEPTH)
  ==>
  begin
    start_replay(outcome);
  end;

endruleset;

rule "receive Ack or Nak"
  dllp_count > 0
  & (dllps[0].kind = ACK | send_mode != SEND_NEW | link_count < CHANNEL_DEPTH)
==>
var message : dllp_message_t;
var distance : seq_t;
begin
  message := dllps[0];
  pop_dllp();

  -- Check the named sequence against the unacknowledged range
  distance := seq_distance(acked_seq, message.seq);
  assert distance <= complete_count() "Ack or Nak names a sequence never sent or already purged";
  purge(distance);

  if message.kind = NAK then
    start_replay(DELIVER);
  else
    finish_replay_check();
  endif;
end;

-- Block receiver accepts reverse traffic

rule "accept reverse TLP"
  reverse_distance(reverse_acked, reverse_next) <= REVERSE_WINDOW
==>
begin
  block_accepted := reverse_next;
  reverse_next := (reverse_next + 1) % REVERSE_MOD;
  block_ack_owed := true;
end;

-- Far end receiver

rule "far end receives"
  link_count > 0
==>
var message : link_message_t;
var distance : seq_t;
begin
  message := link[0];
  pop_link();

  -- Check the block's Ack against the far end's own unacknowledged range
  if message.has_ack then
    assert reverse_distance(reverse_acked, message.ack_seq)
           <= reverse_distance(reverse_acked, (reverse_next + REVERSE_MOD - 1) % REVERSE_MOD)
           "stale Ack from the block";
    reverse_acked := message.ack_seq;
  endif;

  if message.has_tlp then
    distance := seq_distance(expected_seq, message.seq);
    switch message.status
    case NULLIFIED:
      -- dropped silently

    case BAD_LCRC:
      if !nak_outstanding then
        nak_outstanding := true;
        nak_owed := true;
      endif;

    case GOOD:
      if distance = 0 then
        assert message.data = expected_data "TLP delivered out of order or twice";
        expected_seq := seq_step(expected_seq, 1);
        expected_data := (expected_data + 1) % DATA_MOD;
        nak_outstanding := false;
        ack_owed := true;
      elsif SEQ_MOD - distance <= DUPLICATE_SPAN then
        assert data_distance(message.data, expected_data) = SEQ_MOD - distance
               "duplicate sequence aliases a new TLP";
        ack_owed := true;
      else
        assert data_distance(expected_data, message.data) = distance
               "later sequence aliases an old TLP";
        if !nak_outstanding then
          nak_outstanding := true;
          nak_owed := true;
        endif;
      endif;
    endswitch;
  endif;
end;

ruleset delivered : boolean do
  rule "far end sends Ack or Nak"
    (nak_owed | ack_owed) & dllp_count < CHANNEL_DEPTH
  ==>
  begin
    if delivered then
      undefine dllps[dllp_count];
      if nak_owed then
        dllps[dllp_count].kind := NAK;
      else
        dllps[dllp_count].kind := ACK;
      endif;
      dllps[dllp_count].seq := seq_step(expected_seq, SEQ_MOD - 1);
      dllp_count := dllp_count + 1;
    endif;
    if nak_owed then
      nak_owed := false;
    else
      ack_owed := false;
    endif;
  end;
endruleset;

-- Properties

invariant "sequence and data agree"
  next_data % SEQ_MOD = next_seq
  & expected_data % SEQ_MOD = expected_seq;

invariant "replay buffer in order"
  forall i : entry_index_t do
    i < held -> buffer[i].data % SEQ_MOD = seq_step(acked_seq, i + 1)
                & (i + 1 < held -> buffer[i + 1].data = (buffer[i].data + 1) % DATA_MOD)
  endforall;

invariant "buffer holds every TLP not yet acknowledged"
  data_distance((next_data + DATA_MOD - held) % DATA_MOD, expected_data) <= complete_count();

invariant "buffer limits"
  held <= MAX_UNACKED & beats_held() <= BUFFER_BEATS;

liveness "far end keeps accepting"
  expected_data = 0;
