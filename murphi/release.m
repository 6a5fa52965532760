-- Release and check pipeline, one rule firing per core_clk cycle

const
  SUBLINKS   : 2;
  FIFO_DEPTH : 3;
  SKEW       : 1;
  MARKER_GAP : 2;
  SEQ_MOD    : 4;
  WINDOW     : 2;

type
  sublink_t : 0..SUBLINKS-1;
  entry_t   : 0..FIFO_DEPTH-1;
  fill_t    : 0..FIFO_DEPTH;
  span_t    : 0..FIFO_DEPTH+SKEW;
  seq_t     : 0..SEQ_MOD-1;
  index_t   : 0..2*SEQ_MOD-1;
  count_t   : 0..2*SEQ_MOD;
  gap_t     : 0..MARKER_GAP;
  valid_t   : 0..(1 << SUBLINKS)-1;

  kind_t   : enum { MARKER, DATA, IDLE };
  choice_t : enum { SEND_MARKER, SEND_DATA, SEND_BAD_DATA, SEND_IDLE };
  pop_t    : enum { NO_POP, DISCARD, DROP, RELEASE };
  class_t  : enum { EQUAL, AHEAD, BEHIND };

  -- The upper bit of index is a tag that only the checks read. A bad slice
  -- keeps its kind, because the marker flag comes from the lanes' AM match.
  symbol_t : record
    kind  : kind_t;
    bad   : boolean;
    index : index_t;
  end;

  flags_t : record
    head_valid  : boolean;
    head_marker : boolean;
    next_valid  : boolean;
    next_marker : boolean;
  end;

  -- A FIFO holds stream entries head to head + count - 1. Every FIFO holds
  -- a part of the one stream, so the entries are kept once, in stream.
  sublink_state_t : record
    head  : span_t;
    count : fill_t;
    flags : flags_t;
    rd_en : pop_t;
  end;

  check_t : record
    valid      : boolean;
    symbol     : symbol_t;
    class_now  : class_t;
    class_next : class_t;
  end;

var
  -- far end
  next_new   : index_t;
  send       : index_t;
  marker_gap : gap_t;

  -- slices from the oldest FIFO head to the newest slice on any wire
  stream_fill : span_t;
  stream      : array [0..FIFO_DEPTH+SKEW-1] of symbol_t;

  sublink : array [sublink_t] of sublink_state_t;

  -- top
  aligned       : boolean;
  e9            : check_t;
  e10           : check_t;
  expected      : seq_t;
  accepted_last : boolean;
  replay_wait   : boolean;
  request_valid : boolean;
  request_seq   : seq_t;

  -- checker
  delivered : index_t;

function distance(origin : index_t; target : index_t) : count_t;
begin
  return (target + 2*SEQ_MOD - origin) % (2*SEQ_MOD);
end;

function advance(i : index_t; n : count_t) : index_t;
begin
  return (i + n) % (2*SEQ_MOD);
end;

function classify(seq : seq_t; reference : seq_t) : class_t;
var d : seq_t;
begin
  d := (seq + SEQ_MOD - reference) % SEQ_MOD;
  if d = 0 then
    return EQUAL;
  elsif d < SEQ_MOD / 2 then
    return AHEAD;
  else
    return BEHIND;
  endif;
end;

function has_valid(valid : valid_t; k : sublink_t) : boolean;
begin
  return ((valid >> k) & 1) = 1;
end;

function written(k : sublink_t) : span_t;
begin
  return sublink[k].head + sublink[k].count;
end;

function flags_of(k : sublink_t) : flags_t;
var f : flags_t;
begin
  f.head_valid := sublink[k].count >= 1;
  f.head_marker := sublink[k].count >= 1 & stream[sublink[k].head].kind = MARKER;
  f.next_valid := sublink[k].count >= 2;
  f.next_marker := sublink[k].count >= 2 & stream[sublink[k].head + 1].kind = MARKER;
  return f;
end;

-- A sublink writes only while it is fewer than SKEW slices ahead of the
-- slowest one, which stands for the bounded inter-sublink skew.
function writes(valid : valid_t; k : sublink_t) : boolean;
begin
  return has_valid(valid, k) & forall j : sublink_t do written(k) < written(j) + SKEW endforall;
end;

function needs_symbol(valid : valid_t) : boolean;
begin
  return exists k : sublink_t do writes(valid, k) & written(k) = stream_fill endexists;
end;

function choice_allowed(valid : valid_t; choice : choice_t) : boolean;
begin
  if !needs_symbol(valid) then
    return choice = SEND_IDLE;
  endif;
  switch choice
  case SEND_MARKER:
    return marker_gap = MARKER_GAP;
  case SEND_DATA, SEND_BAD_DATA:
    return send != next_new | distance(delivered, next_new) < WINDOW;
  else
    return true;
  endswitch;
end;

startstate "core reset"
begin
  next_new := 0;
  send := 0;
  marker_gap := MARKER_GAP;
  stream_fill := 0;
  undefine stream;
  for k : sublink_t do
    sublink[k].head := 0;
    sublink[k].count := 0;
    sublink[k].flags := flags_of(k);
    sublink[k].rd_en := NO_POP;
  endfor;
  aligned := false;
  undefine e9;
  e9.valid := false;
  undefine e10;
  e10.valid := false;
  expected := 0;
  accepted_last := false;
  replay_wait := false;
  request_valid := false;
  undefine request_seq;
  delivered := 0;
end;

ruleset valid : valid_t; choice : choice_t; take : boolean; timer : boolean do
rule "core_clk cycle"
  choice_allowed(valid, choice) & (!take | request_valid) & (!timer | replay_wait)
==>
var release      : array [sublink_t] of pop_t;
    head_valid   : array [sublink_t] of boolean;
    head_marker  : array [sublink_t] of boolean;
    all_valid    : boolean;
    all_marker   : boolean;
    any_marker   : boolean;
    popped       : array [sublink_t] of symbol_t;
    fresh        : symbol_t;
    next_check   : check_t;
    class        : class_t;
    raise        : boolean;
    accepted     : boolean;
    d            : seq_t;
    acknowledged : index_t;
    replay_from  : seq_t;
begin
  -- release decision from the E5 flags and the E6 copy of the last release
  for k : sublink_t do
    if sublink[k].rd_en != NO_POP then
      head_valid[k] := sublink[k].flags.next_valid;
      head_marker[k] := sublink[k].flags.next_marker;
    else
      head_valid[k] := sublink[k].flags.head_valid;
      head_marker[k] := sublink[k].flags.head_marker;
    endif;
  endfor;
  all_valid := forall k : sublink_t do head_valid[k] endforall;
  all_marker := forall k : sublink_t do head_valid[k] & head_marker[k] endforall;
  any_marker := exists k : sublink_t do head_valid[k] & head_marker[k] endexists;

  for k : sublink_t do
    release[k] := NO_POP;
  endfor;
  if !aligned then
    if all_marker then
      for k : sublink_t do
        release[k] := DROP;
      endfor;
    else
      for k : sublink_t do
        if head_valid[k] & !head_marker[k] then
          release[k] := DISCARD;
        endif;
      endfor;
    endif;
  elsif all_valid then
    assert all_marker | !any_marker "aligned release with some but not all heads markers";
    for k : sublink_t do
      release[k] := all_marker ? DROP : RELEASE;
    endfor;
  endif;

  -- E7: the pops captured at the last E6 edge read the FIFOs
  for k : sublink_t do
    if sublink[k].rd_en != NO_POP then
      assert sublink[k].count > 0 "pop of an empty FIFO";
      popped[k] := stream[sublink[k].head];
      switch sublink[k].rd_en
      case DISCARD:
        assert popped[k].kind != MARKER "marker discarded during alignment";
      case DROP:
        assert popped[k].kind = MARKER "flit dropped as a marker";
      case RELEASE:
        assert popped[k].kind != MARKER "marker released as a flit";
      endswitch;
    endif;
  endfor;
  for k : sublink_t do
    if sublink[k].rd_en = RELEASE | sublink[k].rd_en = DROP then
      assert sublink[0].rd_en = sublink[k].rd_en "sublinks released apart";
      assert sublink[k].head = sublink[0].head "release combines slices of different flits";
    endif;
  endfor;
  for k : sublink_t do
    if sublink[k].rd_en != NO_POP then
      sublink[k].head := sublink[k].head + 1;
      sublink[k].count := sublink[k].count - 1;
    endif;
  endfor;

  -- E10: combine and compare against expected and expected + 1
  next_check.valid := e9.valid;
  if e9.valid then
    next_check.symbol := e9.symbol;
    if e9.symbol.kind = DATA & !e9.symbol.bad then
      next_check.class_now := classify(e9.symbol.index % SEQ_MOD, expected);
      next_check.class_next := classify(e9.symbol.index % SEQ_MOD, (expected + 1) % SEQ_MOD);
    else
      undefine next_check.class_now;
      undefine next_check.class_next;
    endif;
  else
    undefine next_check.symbol;
    undefine next_check.class_now;
    undefine next_check.class_next;
  endif;

  -- E9 (E7 and E8 are plain delays and are folded in here)
  if sublink[0].rd_en = RELEASE then
    e9.valid := true;
    e9.symbol := popped[0];
  else
    undefine e9;
    e9.valid := false;
  endif;

  -- E11: accept or drop, replay request
  acknowledged := delivered;
  if take then
    replay_from := request_seq;
    request_valid := false;
    undefine request_seq;
  endif;

  raise := false;
  accepted := false;
  if e10.valid then
    if e10.symbol.bad then
      raise := !replay_wait;
    elsif e10.symbol.kind = DATA then
      class := accepted_last ? e10.class_next : e10.class_now;
      switch class
      case EQUAL:
        accepted := true;
      case AHEAD:
        raise := !replay_wait;
      endswitch;
    endif;
  endif;
  if accepted then
    assert e10.symbol.index = delivered "accepted flit is not the next one the far end sequenced";
    delivered := advance(delivered, 1);
    expected := (expected + 1) % SEQ_MOD;
    replay_wait := false;
    request_valid := false;
    undefine request_seq;
  endif;
  -- Flits lost in training show no error of their own, and the far end may
  -- have nothing new to send, so training ends with a request.
  if !aligned & all_marker then
    raise := true;
  endif;
  if raise | (timer & replay_wait & !accepted) then
    replay_wait := true;
    request_valid := true;
    request_seq := expected;
  endif;
  accepted_last := accepted;
  e10 := next_check;

  -- far end: a taken request, with the acknowledge sent beside it, goes back to that flit
  if take then
    d := (replay_from + SEQ_MOD - acknowledged % SEQ_MOD) % SEQ_MOD;
    assert d <= distance(acknowledged, next_new) "replay request outside the far end's replay buffer";
    send := advance(acknowledged, d);
  endif;

  -- E1 to E5: slices written into the FIFOs, flags registered
  for k : sublink_t do
    if writes(valid, k) then
      if written(k) = stream_fill then
        switch choice
        case SEND_MARKER:
          fresh.kind := MARKER;
          fresh.bad := false;
          undefine fresh.index;
          marker_gap := 0;
        case SEND_DATA, SEND_BAD_DATA:
          fresh.kind := DATA;
          fresh.bad := choice = SEND_BAD_DATA;
          fresh.index := send;
          if send = next_new then
            next_new := advance(next_new, 1);
          endif;
          send := advance(send, 1);
        else
          fresh.kind := IDLE;
          fresh.bad := false;
          undefine fresh.index;
        endswitch;
        if fresh.bad then
          undefine fresh.index;
        endif;
        if choice != SEND_MARKER & marker_gap < MARKER_GAP then
          marker_gap := marker_gap + 1;
        endif;
        assert stream_fill < FIFO_DEPTH + SKEW "stream window too small";
        stream[stream_fill] := fresh;
        stream_fill := stream_fill + 1;
      endif;

      assert sublink[k].count < FIFO_DEPTH "FIFO overflow";
      sublink[k].count := sublink[k].count + 1;
    endif;
  endfor;

  -- drop stream entries that every FIFO has passed
  while forall k : sublink_t do sublink[k].head > 0 endforall do
    for j : 0..FIFO_DEPTH+SKEW-2 do
      if j + 1 < stream_fill then
        stream[j] := stream[j + 1];
      endif;
    endfor;
    stream_fill := stream_fill - 1;
    undefine stream[stream_fill];
    for k : sublink_t do
      sublink[k].head := sublink[k].head - 1;
    endfor;
  endwhile;

  for k : sublink_t do
    sublink[k].flags := flags_of(k);
    sublink[k].rd_en := release[k];
  endfor;
  if !aligned & all_marker then
    aligned := true;
  endif;
end;
end;

-- checks

liveness "alignment completes"
  aligned;

liveness "every sequenced flit is accepted"
  aligned & delivered = next_new & !replay_wait;
