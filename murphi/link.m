-- Link messages between the far end's transmitter and this receiver

const
  SEQ_MOD      : 4;
  WINDOW       : 2;
  SLOT_GRANT   : 2;
  CHANNELS     : 2;
  DESC_DEPTH   : 1;
  LINK_DEPTH   : 2;
  TOTAL_MOD    : 4;
  RETURN_LEAD  : 1;
  ERROR_BUDGET : 2;
  -- a resend may carry the totals of its first sending
  STALE_RESEND : false;

type
  seq_t     : 0..SEQ_MOD-1;
  index_t   : 0..2*SEQ_MOD-1;
  count_t   : 0..2*SEQ_MOD;
  channel_t : 0..CHANNELS-1;
  mask_t    : 1..(1 << CHANNELS)-1;
  slot_t    : 0..SLOT_GRANT-1;
  pending_t : 0..CHANNELS;
  total_t   : 0..TOTAL_MOD-1;
  depth_t   : 0..DESC_DEPTH;
  link_t    : 0..LINK_DEPTH-1;
  fill_t    : 0..LINK_DEPTH;

  fate_t : enum { INTACT, CORRUPTED, LOST };

  -- The upper bit of index is a tag that only the checks read. The receiver
  -- sees index % SEQ_MOD, the seq field scaled down.
  flit_t : record
    data     : boolean;
    index    : index_t;
    packets  : mask_t;
    returned : total_t;
  end;

  queue_t : record
    count : depth_t;
    slots : array [0..DESC_DEPTH-1] of slot_t;
  end;

var
  -- far end transmitter
  next_new    : index_t;
  acked       : index_t;
  send        : index_t;
  buffer      : array [index_t] of mask_t;
  first_total : array [index_t] of total_t;
  slot_credit : 0..SLOT_GRANT;
  desc_credit : array [channel_t] of depth_t;
  seen_slot   : total_t;
  seen_desc   : array [channel_t] of total_t;
  returned    : total_t;

  -- link, far end to us
  link_fill : fill_t;
  link      : array [link_t] of flit_t;

  -- receiver
  expected      : seq_t;
  replay_wait   : boolean;
  request_valid : boolean;
  request_seq   : seq_t;
  slot_pending  : array [slot_t] of pending_t;
  desc_queue    : array [channel_t] of queue_t;
  free_slot     : total_t;
  free_desc     : array [channel_t] of total_t;

  -- checker
  delivered : index_t;
  errors    : 0..ERROR_BUDGET;

-- index and sequence arithmetic

function distance(origin : index_t; target : index_t) : count_t;
begin
  return (target + 2*SEQ_MOD - origin) % (2*SEQ_MOD);
end;

function advance(i : index_t; n : count_t) : index_t;
begin
  return (i + n) % (2*SEQ_MOD);
end;

function seq_of(i : index_t) : seq_t;
begin
  return i % SEQ_MOD;
end;

function seq_delta(origin : seq_t; target : seq_t) : seq_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function total_delta(origin : total_t; target : total_t) : total_t;
begin
  return (target + TOTAL_MOD - origin) % TOTAL_MOD;
end;

function carries(packets : mask_t; c : channel_t) : boolean;
begin
  return ((packets >> c) & 1) = 1;
end;

function packet_count(packets : mask_t) : pending_t;
var n : pending_t;
begin
  n := 0;
  for c : channel_t do
    if carries(packets, c) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- link queue

procedure link_push(f : flit_t);
begin
  assert link_fill < LINK_DEPTH "link push when full";
  link[link_fill] := f;
  link_fill := link_fill + 1;
end;

procedure link_remove(i : link_t);
begin
  for j : link_t do
    if j >= i & j + 1 < link_fill then
      link[j] := link[j + 1];
    endif;
  endfor;
  link_fill := link_fill - 1;
  undefine link[link_fill];
end;

-- receiver actions

-- The acknowledge totals of the far end are kept relative to the one we last
-- took (tx_ack_seq), which is then always 0. That removes TOTAL_MOD copies of
-- every state that differ only by an offset. The totals stored with the flits
-- of the replay buffer move with them.
procedure shift_totals(taken : total_t);
begin
  returned := total_delta(taken, returned);
  for i : link_t do
    if i < link_fill then
      link[i].returned := total_delta(taken, link[i].returned);
    endif;
  endfor;
  for j : 0..WINDOW-1 do
    if STALE_RESEND & j < distance(acked, next_new) then
      first_total[advance(acked, j)] := total_delta(taken, first_total[advance(acked, j)]);
    endif;
  endfor;
end;

procedure raise_request();
begin
  request_valid := true;
  request_seq := expected;
  replay_wait := true;
end;

procedure accept(f : flit_t);
var found : boolean;
    slot  : slot_t;
begin
  assert f.index = delivered "accepted flit is not the next one the far end sequenced";
  delivered := advance(delivered, 1);

  found := false;
  for s : slot_t do
    if !found & slot_pending[s] = 0 then
      found := true;
      slot := s;
    endif;
  endfor;
  assert found "accepted data flit found no free slot";
  slot_pending[slot] := packet_count(f.packets);

  for c : channel_t do
    if carries(f.packets, c) then
      assert desc_queue[c].count < DESC_DEPTH "descriptor dropped at a full queue";
      desc_queue[c].slots[desc_queue[c].count] := slot;
      desc_queue[c].count := desc_queue[c].count + 1;
    endif;
  endfor;

  expected := (expected + 1) % SEQ_MOD;
  replay_wait := false;

  -- A request still waiting here asks for the flit just accepted, and the far
  -- end would get it behind our acknowledge, so it is withdrawn.
  request_valid := false;
  undefine request_seq;
end;

startstate "core reset"
begin
  next_new := 0;
  acked := 0;
  send := 0;
  undefine buffer;
  undefine first_total;
  slot_credit := SLOT_GRANT;
  for c : channel_t do
    desc_credit[c] := DESC_DEPTH;
    seen_desc[c] := DESC_DEPTH % TOTAL_MOD;
    free_desc[c] := DESC_DEPTH % TOTAL_MOD;
    desc_queue[c].count := 0;
    undefine desc_queue[c].slots;
  endfor;
  seen_slot := SLOT_GRANT % TOTAL_MOD;
  free_slot := SLOT_GRANT % TOTAL_MOD;
  returned := 0;

  link_fill := 0;
  undefine link;

  expected := 0;
  replay_wait := false;
  request_valid := false;
  undefine request_seq;
  for s : slot_t do
    slot_pending[s] := 0;
  endfor;

  delivered := 0;
  errors := 0;
end;

-- The far end's acknowledge of our own flits goes out in every flit it sends.
-- It may move on as a flit is sent, and at most RETURN_LEAD ahead of what we
-- last forwarded, because our own transmitter's window bounds it.
procedure stamp(var f : flit_t; step : boolean);
begin
  if step & returned < RETURN_LEAD then
    returned := returned + 1;
  endif;
  f.returned := returned;
end;

-- far end: new data flit, one slot credit and one descriptor credit a packet

ruleset packets : mask_t; step : boolean do
  rule "far end sends a new data flit"
    send = next_new & distance(acked, next_new) < WINDOW & link_fill < LINK_DEPTH & slot_credit > 0
    & forall c : channel_t do carries(packets, c) -> desc_credit[c] > 0 endforall
  ==>
  var f : flit_t;
  begin
    for c : channel_t do
      if carries(packets, c) then
        desc_credit[c] := desc_credit[c] - 1;
      endif;
    endfor;
    slot_credit := slot_credit - 1;
    buffer[next_new] := packets;

    f.data := true;
    f.index := next_new;
    f.packets := packets;
    stamp(f, step);
    if STALE_RESEND then
      first_total[next_new] := f.returned;
    endif;
    link_push(f);

    next_new := advance(next_new, 1);
    send := next_new;
  end;
end;

-- far end: replayed flit, no new credit, with the current total (or, in the
-- known-bad copy, with the one of its first sending)

ruleset step : boolean; first : boolean do
rule "far end resends a flit"
  send != next_new & link_fill < LINK_DEPTH & (!first | (STALE_RESEND & !step))
==>
var f : flit_t;
begin
  f.data := true;
  f.index := send;
  f.packets := buffer[send];
  if first then
    f.returned := first_total[send];
  else
    stamp(f, step);
  endif;
  link_push(f);
  send := advance(send, 1);
end;
end;

ruleset step : boolean do
rule "far end sends a null flit"
  link_fill < LINK_DEPTH
==>
var f : flit_t;
begin
  f.data := false;
  undefine f.index;
  undefine f.packets;
  stamp(f, step);
  link_push(f);
end;
end;

-- A flit is corrupted or lost (in a realignment) as it reaches the receiver.
-- That gives the same received sequences as an error anywhere in the link.
ruleset fate : fate_t do
rule "receiver checks a flit"
  link_fill > 0 & (fate = INTACT | errors < ERROR_BUDGET)
==>
var f : flit_t;
    d : seq_t;
begin
  f := link[0];
  link_remove(0);

  if fate != INTACT then
    errors := errors + 1;
  endif;

  -- Flits lost in training show no error of their own, and the far end may
  -- have nothing new to send, so training ends with a request.
  if fate = LOST then
    raise_request();
    return;
  endif;

  if fate = CORRUPTED then
    undefine f;
    if !replay_wait then
      raise_request();
    endif;
    return;
  endif;

  -- A total is taken on a step of less than half its range and is otherwise
  -- stale. A taken total must be one that the far end has reached.
  if f.returned < TOTAL_MOD / 2 then
    assert f.returned <= returned "taken acknowledge total is ahead of the far end's";
    shift_totals(f.returned);
  endif;

  if !f.data then
    return;
  endif;

  d := seq_delta(expected, seq_of(f.index));
  if d = 0 then
    accept(f);
  elsif d < SEQ_MOD / 2 then
    if !replay_wait then
      raise_request();
    endif;
  endif;
end;
end;

rule "re-request timer expires"
  replay_wait
==>
begin
  raise_request();
end;

-- demux: switch takes the head packet of a channel, descriptor and slot freed

ruleset c : channel_t do
  rule "switch takes a packet"
    desc_queue[c].count > 0
  ==>
  var slot : slot_t;
  begin
    slot := desc_queue[c].slots[0];
    for j : 0..DESC_DEPTH-1 do
      if j + 1 < desc_queue[c].count then
        desc_queue[c].slots[j] := desc_queue[c].slots[j + 1];
      endif;
    endfor;
    desc_queue[c].count := desc_queue[c].count - 1;
    undefine desc_queue[c].slots[desc_queue[c].count];
    free_desc[c] := (free_desc[c] + 1) % TOTAL_MOD;

    assert slot_pending[slot] > 0 "packet read from a free slot";
    slot_pending[slot] := slot_pending[slot] - 1;
    if slot_pending[slot] = 0 then
      free_slot := (free_slot + 1) % TOTAL_MOD;
    endif;
  end;
end;

-- Our transmit layer sends a flit to the far end with our acknowledge
-- (expected), our freed credit totals and, when it takes it, the waiting
-- replay request. The flit can be lost, which loses a taken request too.
ruleset take : boolean; lost : boolean do
  rule "transmit layer sends a flit to the far end"
    (!take | request_valid) & (!lost | errors < ERROR_BUDGET)
  ==>
  var d       : seq_t;
      unacked : count_t;
      has_request : boolean;
      replay_from : seq_t;
  begin
    has_request := take;
    if take then
      replay_from := request_seq;
      request_valid := false;
      undefine request_seq;
    endif;
    if lost then
      errors := errors + 1;
      return;
    endif;

    -- acknowledge frees the replay buffer
    unacked := distance(acked, next_new);
    d := seq_delta(seq_of(acked), expected);
    assert d <= unacked "acknowledge outside the far end's replay buffer";
    if distance(acked, send) < d then
      send := advance(acked, d);
    endif;
    for j : 0..WINDOW-1 do
      if j < d then
        undefine buffer[advance(acked, j)];
        undefine first_total[advance(acked, j)];
      endif;
    endfor;
    acked := advance(acked, d);

    -- credit totals
    assert slot_credit + total_delta(seen_slot, free_slot) <= SLOT_GRANT "slot credit duplicated";
    slot_credit := slot_credit + total_delta(seen_slot, free_slot);
    seen_slot := free_slot;
    for c : channel_t do
      assert desc_credit[c] + total_delta(seen_desc[c], free_desc[c]) <= DESC_DEPTH "descriptor credit duplicated";
      desc_credit[c] := desc_credit[c] + total_delta(seen_desc[c], free_desc[c]);
      seen_desc[c] := free_desc[c];
    endfor;

    -- go back to the requested flit
    if has_request then
      d := seq_delta(seq_of(acked), replay_from);
      assert d <= distance(acked, next_new) "replay request outside the far end's replay buffer";
      send := advance(acked, d);
    endif;
  end;
end;

-- Errors are limited to ERROR_BUDGET between two drained states, so that the
-- drain below cannot rely on a lucky error, such as a corrupted null flit
-- that happens to start a replay.
function drained() : boolean;
begin
  return link_fill = 0 & send = next_new & acked = next_new & delivered = next_new
    & slot_credit = SLOT_GRANT
    & (forall c : channel_t do desc_credit[c] = DESC_DEPTH endforall)
    & !request_valid;
end;

rule "error budget restored"
  errors > 0 & drained()
==>
begin
  errors := 0;
end;

-- checks

function occupied_slots() : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slot_pending[s] > 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- packets of channel c in flits the far end has sequenced and we have not accepted
function packets_in_flight(c : channel_t) : count_t;
var n : count_t;
begin
  n := 0;
  for j : 0..WINDOW-1 do
    if j < distance(delivered, next_new) then
      if carries(buffer[advance(delivered, j)], c) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "expected number tracks the delivered flits"
  expected = seq_of(delivered);

-- Our acknowledge and our freed credits leave in the same flit, so the far
-- end never has more flits unacknowledged than it had slot credits.
invariant "unacknowledged flits stay within the slot grant"
  distance(acked, next_new) <= SLOT_GRANT & distance(acked, delivered) <= distance(acked, next_new);

invariant "slot credits are conserved"
  slot_credit + distance(delivered, next_new) + occupied_slots() + total_delta(seen_slot, free_slot) = SLOT_GRANT;

invariant "descriptor credits are conserved"
  forall c : channel_t do
    desc_credit[c] + packets_in_flight(c) + desc_queue[c].count + total_delta(seen_desc[c], free_desc[c]) = DESC_DEPTH
  endforall;

-- From every state the link can drain: every flit sequenced is delivered and
-- acknowledged, and every credit is back at the far end.
liveness "link drains"
  drained();
