-- Issue loop and replay rewind pipeline

const
  STREAMS : 2;
  QUEUE_DEPTH : 2;
  TAGS : 3;

  -- P data credits in 4 bits. The credit test is exact only while need
  -- plus reserve stays below half the field, so 3 bits would be too few.
  -- The test depends only on limit less consumed, so the model keeps that
  -- difference instead of both counters.
  DATA_MOD : 16;
  DATA_CAPACITY : 3;
  LARGEST_DATA : 2;

  SEQ_MOD : 4;
  MAX_UNACKED : 2;
  BUFFER_BEATS : 4;
  POINTER_MOD : 8;

  -- Set false to reproduce the queue overflow and the double tag: the
  -- reserve bit then checks queue space and the tag at the pointer the
  -- same way as the exact bit.
  RESERVE_QUEUE_AND_TAG : true;

  -- Set false to reproduce a stream passed over for good: after a grant
  -- every other stream is then judged by its reserve bit alone, and one
  -- that passes only its exact bit never gets its turn while grants go on.
  EXACT_TURN : true;

  -- The two loops meet only at the header FIFO into tx and are too large to
  -- check together. Each run checks one loop against a free model of the
  -- other side: the issue loop against any pattern of tx ready, or the
  -- rewind against any header sequence. make model runs both settings.
  CHECK_ISSUE : true;

  -- Cycles from the last replay read to the first new write. A replayed
  -- beat passes 3 more registers than a new one, so 1 or 2 lets a new beat
  -- meet or overtake the last replayed beat at the transmit FIFO.
  REPLAY_DRAIN : 3;

type
  stream_t : 0..STREAMS-1;
  stream_count_t : 0..STREAMS;
  queue_count_t : 0..QUEUE_DEPTH;
  tag_t : 0..TAGS-1;
  data_credit_t : 0..DATA_MOD-1;
  seq_t : 0..SEQ_MOD-1;
  pointer_t : 0..POINTER_MOD-1;
  beat_index_t : 0..BUFFER_BEATS-1;
  unacked_t : 0..MAX_UNACKED;
  drain_t : 0..REPLAY_DRAIN;
  latency_t : 0..7;

  header_t : enum { MWR_SHORT, MWR_LONG, MRD };
  dllp_kind_t : enum { ACK, NAK };

  -- far end events, at most one a cycle
  event_t : enum { QUIET, UPDATE_DATA, ECHO_0, ECHO_1,
                   FREE_0, FREE_1, FREE_2, ACK_0, ACK_1, ACK_2,
                   NAK_0, NAK_1, NAK_2 };

  eligibility_t : record
    head_exact : boolean;
    head_reserve : boolean;
    next_reserve : boolean;
  end;

  frame_t : record
    seq : seq_t;
    first : boolean;
    last : boolean;
  end;

  beat_t : record
    valid : boolean;
    frame : frame_t;
    nullified : boolean;
    replay_first : boolean;
  end;

var
  -- generators and issue arbiter
  head : array [stream_t] of header_t;
  next : array [stream_t] of header_t;
  eligible : array [stream_t] of eligibility_t;
  granted_last : stream_count_t;
  round_robin : stream_t;

  -- grants to other streams since a stream's exact bit last held
  passed : array [stream_t] of stream_count_t;

  -- P data limit less consumed, modulo the field
  data_headroom : data_credit_t;

  -- reference queues, and tag busy bits counted from the allocation pointer
  queue_count : array [stream_t] of queue_count_t;
  tag_busy : array [tag_t] of boolean;

  -- header FIFO into tx
  header_valid : boolean;
  header : header_t;

  -- tx new TLP and replay buffer
  next_seq : seq_t;
  acked_seq : seq_t;
  write_pointer : pointer_t;
  start_beat : array [seq_t] of pointer_t;
  frames : array [beat_index_t] of frame_t;
  current_valid : boolean;
  current : header_t;
  current_seq : seq_t;
  current_written : 0..2;
  current_start : pointer_t;

  -- NAK path registers
  ack_nak_valid : boolean;
  ack_nak_kind : dllp_kind_t;
  ack_nak_seq : seq_t;
  lookup_pending : boolean;
  replaying : boolean;
  replay_again : boolean;
  reading : boolean;
  read_pointer : pointer_t;
  read_first : boolean;
  address_valid : boolean;
  address : pointer_t;
  address_first : boolean;
  macro_beat : beat_t;
  read_beat : beat_t;
  drain : drain_t;

  -- checks on the transmit FIFO stream
  out_open : boolean;
  out_seq : seq_t;
  out_expect : seq_t;
  latency_running : boolean;
  latency : latency_t;

-- Credit and resource helpers

function data_need(kind : header_t) : 0..2;
begin
  switch kind
  case MWR_SHORT: return 1;
  case MWR_LONG: return 2;
  else return 0;
  endswitch;
end;

-- Generator sequence of kinds, a fixed stand-in for the header PRNG
function following(kind : header_t) : header_t;
begin
  switch kind
  case MWR_SHORT: return MRD;
  case MRD: return MWR_LONG;
  else return MWR_SHORT;
  endswitch;
end;

function tlp_beats(kind : header_t) : 1..2;
begin
  if kind = MWR_LONG then return 2; else return 1; endif;
end;

function credit_ok(headroom : data_credit_t; need : 0..4) : boolean;
begin
  return (headroom + DATA_MOD - need) % DATA_MOD <= DATA_MOD / 2;
end;

function fits(stream : stream_t; kind : header_t; reserve : boolean) : boolean;
var data_margin : 0..LARGEST_DATA;
var queue_limit : 0..QUEUE_DEPTH;
var ok : boolean;
begin
  data_margin := 0;
  queue_limit := QUEUE_DEPTH;
  if reserve then
    data_margin := LARGEST_DATA;
    if RESERVE_QUEUE_AND_TAG then
      queue_limit := QUEUE_DEPTH - 1;
    endif;
  endif;

  ok := credit_ok(data_headroom, data_need(kind) + data_margin)
        & queue_count[stream] < queue_limit;

  if kind = MRD then
    ok := ok & !tag_busy[0];
    if reserve & RESERVE_QUEUE_AND_TAG then
      ok := ok & !tag_busy[1];
    endif;
  endif;
  return ok;
end;

function issue_event(event : event_t) : boolean;
begin
  switch event
  case UPDATE_DATA, ECHO_0, ECHO_1, FREE_0, FREE_1, FREE_2: return true;
  else return false;
  endswitch;
end;

-- Replay buffer helpers

function pointer_distance(origin : pointer_t; target : pointer_t) : pointer_t;
begin
  return (target + POINTER_MOD - origin) % POINTER_MOD;
end;

function complete_unacked() : unacked_t;
var count : 0..SEQ_MOD;
begin
  count := (next_seq + SEQ_MOD - acked_seq - 1) % SEQ_MOD;
  if current_valid & current_written > 0 then
    count := count - 1;
  endif;
  return count;
end;

function oldest_start() : pointer_t;
begin
  if (next_seq + SEQ_MOD - acked_seq - 1) % SEQ_MOD = 0 then
    return write_pointer;
  else
    return start_beat[(acked_seq + 1) % SEQ_MOD];
  endif;
end;

function beats_used() : 0..POINTER_MOD-1;
begin
  return pointer_distance(oldest_start(), write_pointer);
end;

procedure purge_to(seq : seq_t);
begin
  while acked_seq != seq do
    acked_seq := (acked_seq + 1) % SEQ_MOD;
    undefine start_beat[acked_seq];
  endwhile;
end;

-- Drop framing of beats outside the buffer, once no replay can read them
procedure clean_frames();
var base : pointer_t;
var used : pointer_t;
begin
  base := oldest_start();
  used := pointer_distance(base, write_pointer);
  for b : beat_index_t do
    if pointer_distance(base, b) % BUFFER_BEATS >= used
       & !(used = BUFFER_BEATS) then
      undefine frames[b];
    endif;
  endfor;
end;

-- Transmit FIFO stream check

procedure check_out(beat : beat_t);
begin
  if !beat.valid then
    return;
  endif;
  if beat.nullified then
    assert out_open "nullified end outside a TLP";
    out_open := false;
    return;
  endif;
  if beat.frame.first then
    assert !out_open "TLP starts before the previous one ends";
    if beat.replay_first then
      out_expect := beat.frame.seq;
      if latency_running then
        assert latency <= 6 "first replayed beat later than 6 cycles after the Nak";
        latency_running := false;
        latency := 0;
      endif;
    endif;
    assert beat.frame.seq = out_expect "TLP sent out of sequence";
    out_seq := beat.frame.seq;
    out_open := true;
  else
    assert out_open & beat.frame.seq = out_seq "beat outside its TLP";
  endif;
  if beat.frame.last then
    out_open := false;
    out_expect := (out_seq + 1) % SEQ_MOD;
  endif;
end;

procedure clear_beat(var beat : beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

startstate
begin
  for s : stream_t do
    head[s] := MWR_SHORT;
    next[s] := MRD;
    eligible[s].head_exact := false;
    eligible[s].head_reserve := false;
    eligible[s].next_reserve := false;
    queue_count[s] := 0;
  endfor;
  head[1] := MRD;
  next[1] := MWR_LONG;
  granted_last := STREAMS;
  round_robin := STREAMS - 1;
  for s : stream_t do
    passed[s] := 0;
  endfor;

  data_headroom := DATA_CAPACITY;

  for t : tag_t do
    tag_busy[t] := false;
  endfor;

  header_valid := false;
  undefine header;

  next_seq := 0;
  acked_seq := SEQ_MOD - 1;
  write_pointer := 0;
  undefine start_beat;
  undefine frames;
  current_valid := false;
  undefine current;
  undefine current_seq;
  undefine current_written;
  undefine current_start;

  ack_nak_valid := false;
  undefine ack_nak_kind;
  undefine ack_nak_seq;
  lookup_pending := false;
  replaying := false;
  replay_again := false;
  reading := false;
  undefine read_pointer;
  read_first := false;
  address_valid := false;
  undefine address;
  address_first := false;
  clear_beat(macro_beat);
  clear_beat(read_beat);
  drain := 0;

  out_open := false;
  undefine out_seq;
  out_expect := 0;
  latency_running := false;
  latency := 0;
end;

ruleset event : event_t; side : 0..3 do
  rule "core clock edge"
    (event = QUIET | CHECK_ISSUE = issue_event(event))
    & (side <= 1 | !CHECK_ISSUE)
  ==>
  var grant : stream_count_t;
  var candidate : stream_t;
  var bit : boolean;
  var ready : boolean;
  var chosen : boolean;
  var granted_kind : header_t;
  var new_eligible : array [stream_t] of eligibility_t;
  var old_header_valid : boolean;
  var old_replaying : boolean;
  var old_lookup_pending : boolean;
  var old_reading : boolean;
  var old_address_valid : boolean;
  var old_address : pointer_t;
  var old_address_first : boolean;
  var old_macro_beat : beat_t;
  var old_read_beat : beat_t;
  var old_drain : drain_t;
  var nak_now : boolean;
  var new_beat : beat_t;
  var start : pointer_t;
  var index : beat_index_t;
  var offset : 0..2;
  begin
    old_header_valid := header_valid;
    old_replaying := replaying;
    old_lookup_pending := lookup_pending;
    old_reading := reading;
    old_address_valid := address_valid;
    if address_valid then
      old_address := address;
    endif;
    old_address_first := address_first;
    old_macro_beat := macro_beat;
    old_read_beat := read_beat;
    old_drain := drain;
    if latency_running & latency < 7 then
      latency := latency + 1;
    endif;

    -- Register eligibility from the state of this cycle
    for s : stream_t do
      new_eligible[s].head_exact := fits(s, head[s], false);
      new_eligible[s].head_reserve := fits(s, head[s], true);
      new_eligible[s].next_reserve := fits(s, next[s], true);
    endfor;

    -- Choose round robin from last cycle's bits, when tx is ready. After a
    -- grant the exact bits miss its charge, so a stream chosen on its exact
    -- bit alone leaves the cycle without a grant.
    grant := STREAMS;
    chosen := false;
    if CHECK_ISSUE & side = 1 then
      for step : 1..STREAMS do
        candidate := (round_robin + step) % STREAMS;
        if granted_last = candidate then
          bit := eligible[candidate].next_reserve;
          ready := bit;
        else
          if EXACT_TURN | granted_last = STREAMS then
            bit := eligible[candidate].head_exact;
          else
            bit := eligible[candidate].head_reserve;
          endif;
          ready := granted_last = STREAMS | eligible[candidate].head_reserve;
        endif;
        if bit & !chosen then
          chosen := true;
          if ready then
            grant := candidate;
          endif;
        endif;
      endfor;
    endif;

    -- Bound the grants that pass over a stream whose exact bit holds
    if CHECK_ISSUE then
      for s : stream_t do
        if grant = s | granted_last = s | !eligible[s].head_exact then
          passed[s] := 0;
        elsif grant != STREAMS then
          assert passed[s] + 1 < STREAMS "stream passed over by STREAMS grants";
          passed[s] := passed[s] + 1;
        endif;
      endfor;
    endif;

    -- Apply the grant and its decrement
    if grant != STREAMS then
      granted_kind := head[grant];
      data_headroom := (data_headroom + DATA_MOD - data_need(granted_kind)) % DATA_MOD;
      assert credit_ok(data_headroom, 0) "P data credits consumed past the limit";

      assert queue_count[grant] < QUEUE_DEPTH "reference queue overflow";
      queue_count[grant] := queue_count[grant] + 1;

      -- Allocate the tag at the pointer and step the pointer
      if granted_kind = MRD then
        assert !tag_busy[0] "tag issued twice";
        for t : tag_t do
          if t + 1 < TAGS then
            tag_busy[t] := tag_busy[t + 1];
          endif;
        endfor;
        tag_busy[TAGS - 1] := true;
      endif;

      head[grant] := next[grant];
      next[grant] := following(next[grant]);
      round_robin := grant;
    endif;
    eligible := new_eligible;
    granted_last := grant;

    -- Fill the header FIFO with any header when the issue loop is free
    if !CHECK_ISSUE & !old_header_valid & side > 0 then
      header_valid := true;
      switch side
      case 1: header := MWR_SHORT;
      case 2: header := MWR_LONG;
      else header := MRD;
      endswitch;
    endif;

    -- Stage 4: look up the first beat of the oldest unacknowledged TLP
    if old_lookup_pending then
      lookup_pending := false;
      start := oldest_start();
      if start = write_pointer then
        replaying := false;
        drain := REPLAY_DRAIN;
        latency_running := false;
        latency := 0;
      else
        assert frames[start % BUFFER_BEATS].seq = (acked_seq + 1) % SEQ_MOD
               & frames[start % BUFFER_BEATS].first
               "start-beat table points at the wrong beat";
        reading := true;
        read_first := true;
        read_pointer := start;
      endif;
    endif;

    -- Stage 3: decode the Ack or Nak, purge, rewind
    clear_beat(new_beat);
    nak_now := ack_nak_valid & ack_nak_kind = NAK;
    if ack_nak_valid then
      assert (ack_nak_seq + SEQ_MOD - acked_seq) % SEQ_MOD <= complete_unacked()
             "Ack or Nak out of range";
      purge_to(ack_nak_seq);
    endif;
    if nak_now then
      -- End a half-sent new TLP as nullified and take it back, so that it
      -- is sent again after the replay under the same sequence number.
      if current_valid & current_written > 0 then
        new_beat.valid := true;
        new_beat.nullified := true;
        new_beat.replay_first := false;
        write_pointer := current_start;
        next_seq := current_seq;
        undefine start_beat[current_seq];
        current_written := 0;
        undefine current_seq;
        undefine current_start;
      endif;
      if old_lookup_pending | old_reading then
        replay_again := true;
      else
        replaying := true;
        lookup_pending := true;
        latency_running := true;
        latency := 1;
      endif;
    endif;

    -- Stage 5: macro address register
    address_valid := false;
    undefine address;
    address_first := false;
    if old_reading then
      address_valid := true;
      address := read_pointer;
      address_first := read_first;
      read_first := false;
      read_pointer := (read_pointer + 1) % POINTER_MOD;
      -- New writes are stopped, so the write pointer marks the replay end
      if read_pointer = write_pointer then
        reading := false;
        undefine read_pointer;
        if replay_again then
          replay_again := false;
          lookup_pending := true;
        else
          replaying := false;
          drain := REPLAY_DRAIN;
        endif;
      endif;
    endif;

    -- Stage 6 and 7: macro read and read register
    read_beat := old_macro_beat;
    clear_beat(macro_beat);
    if old_address_valid then
      macro_beat.valid := true;
      macro_beat.frame := frames[old_address % BUFFER_BEATS];
      macro_beat.nullified := false;
      macro_beat.replay_first := old_address_first;
    endif;

    -- Write a new beat while no replay runs
    if !CHECK_ISSUE & !nak_now & !old_replaying & old_drain = 0 then
      if !current_valid & old_header_valid then
        current_valid := true;
        current := header;
        current_written := 0;
        header_valid := false;
        undefine header;
      endif;
      if current_valid then
        if current_written > 0
           | (complete_unacked() < MAX_UNACKED
              & beats_used() + tlp_beats(current) <= BUFFER_BEATS) then
          if current_written = 0 then
            current_seq := next_seq;
            current_start := write_pointer;
            start_beat[next_seq] := write_pointer;
            next_seq := (next_seq + 1) % SEQ_MOD;
          endif;
          index := write_pointer % BUFFER_BEATS;
          assert !(old_address_valid & old_address % 2 = write_pointer % 2)
                 "replay read and new write on one bank";
          frames[index].seq := current_seq;
          frames[index].first := current_written = 0;
          frames[index].last := current_written + 1 = tlp_beats(current);
          new_beat.valid := true;
          new_beat.frame := frames[index];
          new_beat.nullified := false;
          new_beat.replay_first := false;
          write_pointer := (write_pointer + 1) % POINTER_MOD;
          current_written := current_written + 1;
          if current_written = tlp_beats(current) then
            current_valid := false;
            undefine current;
            undefine current_seq;
            undefine current_written;
            undefine current_start;
          endif;
        endif;
      endif;
    endif;

    -- Stage 8: transmit FIFO write register
    assert !(old_read_beat.valid & new_beat.valid) "new beat and replayed beat meet at the transmit FIFO";
    if old_read_beat.valid then
      check_out(old_read_beat);
    else
      check_out(new_beat);
    endif;

    if old_drain > 0 & drain = old_drain then
      drain := old_drain - 1;
    endif;

    if !replaying & !lookup_pending & !address_valid then
      clean_frames();
    endif;

    -- Far end events for the next cycle
    ack_nak_valid := false;
    undefine ack_nak_kind;
    undefine ack_nak_seq;
    switch event
    case UPDATE_DATA:
      if data_headroom < DATA_CAPACITY then
        data_headroom := data_headroom + 1;
      endif;
    case ECHO_0, ECHO_1:
      if event = ECHO_0 then candidate := 0; else candidate := 1; endif;
      if queue_count[candidate] > 0 then
        queue_count[candidate] := queue_count[candidate] - 1;
      endif;
    case FREE_0:
      tag_busy[0] := false;
    case FREE_1:
      tag_busy[1] := false;
    case FREE_2:
      tag_busy[2] := false;
    case ACK_0, ACK_1, ACK_2, NAK_0, NAK_1, NAK_2:
      switch event
      case ACK_0, NAK_0: offset := 0;
      case ACK_1, NAK_1: offset := 1;
      else offset := 2;
      endswitch;
      if offset <= complete_unacked() then
        ack_nak_valid := true;
        if event = ACK_0 | event = ACK_1 | event = ACK_2 then
          ack_nak_kind := ACK;
        else
          ack_nak_kind := NAK;
        endif;
        ack_nak_seq := (acked_seq + offset) % SEQ_MOD;
      endif;
    endswitch;
  end;
endruleset;

-- Properties

invariant "start-beat table and framing agree"
  forall s : seq_t do
    (s + SEQ_MOD - acked_seq) % SEQ_MOD >= 1
    & (s + SEQ_MOD - acked_seq) % SEQ_MOD < (next_seq + SEQ_MOD - acked_seq) % SEQ_MOD
    -> (frames[start_beat[s] % BUFFER_BEATS].seq = s
        & frames[start_beat[s] % BUFFER_BEATS].first)
  endforall;

invariant "write pointer follows the TLP in flight"
  current_valid & current_written > 0
  -> write_pointer = (current_start + current_written) % POINTER_MOD
     & (current_seq + 1) % SEQ_MOD = next_seq;

invariant "replay buffer limits"
  beats_used() <= BUFFER_BEATS & complete_unacked() <= MAX_UNACKED;

invariant "no new TLP during a replay"
  replaying -> !(current_valid & current_written > 0);

invariant "first replayed beat within 6 cycles"
  latency_running -> latency <= 6;
