-- Acknowledgment and retransmission rules of one flow

const
  WINDOW : 4;
  PSNS : 12;
  HALF : 6;
  REORDER : 1;
  DATA_SLOTS : 2;
  ACK_SLOTS : 2;
  FABRIC : 3;

  -- make FAULT=NAME weakens one rule, or takes a literal reading of the text
  NONE : 0;
  NO_STALE_CHECK : 1;
  WIDE_WINDOW : 2;
  NO_TIMER : 3;
  FIXED_CURSOR : 4;
  OLD_ACKS : 5;
  UNSIGNED_DISTANCE : 6;
  NO_CLAMP : 7;
  TRIMMED_TWICE : 8;
  TIMER_NEWEST : 9;
  FAULT : NONE;

type
  psn_t : 0..PSNS-1;
  offset_t : 0..WINDOW-1;
  distance_t : -2 * PSNS..2 * PSNS;
  data_slot_t : scalarset(DATA_SLOTS);
  ack_slot_t : scalarset(ACK_SLOTS);

  packet_t : record
    psn : psn_t;
    old : boolean;
  end;

  ack_t : record
    psn : psn_t;
    cum_psn : psn_t;
    trimmed : boolean;
    old : boolean;
  end;

var
  -- port pipeline
  opened : boolean;
  sender_cum : psn_t;
  next_psn : psn_t;
  acked : array[offset_t] of boolean;
  marked : array[offset_t] of boolean;

  -- fabric
  data : array[data_slot_t] of packet_t;
  acks : array[ack_slot_t] of ack_t;

  -- receiver
  receiver_cum : psn_t;
  received : array[offset_t] of boolean;

  -- controller
  floor : psn_t;
  cursor : psn_t;
  limit : psn_t;
  bitmap : array[offset_t] of boolean;

  -- observer, indexed from floor
  hole_requested : array[offset_t] of boolean;
  requests : array[offset_t] of 0..2;
  highest_ack : psn_t;


-- Modular positions

-- Signed distance of x above base, as full-width PSNs give it
function ahead(x : psn_t; base : psn_t) : distance_t;
var
  d : distance_t;
begin
  d := (x + PSNS - base) % PSNS;
  if d >= HALF then
    d := d - PSNS;
  end;
  return d;
end;

function wrap(x : distance_t) : psn_t;
begin
  return (x + 4 * PSNS) % PSNS;
end;

function at_or_above(x : psn_t) : boolean;
begin
  return (x + PSNS - floor) % PSNS < HALF;
end;

-- A value below floor counts as floor. The literal reading compares
-- (x - floor) mod PSNS as it stands, which ranks such a value as the latest.
function above_floor(x : psn_t) : distance_t;
begin
  if FAULT = UNSIGNED_DISTANCE then
    return (x + PSNS - floor) % PSNS;
  end;
  return ahead(x, floor);
end;

function later(a : psn_t; b : psn_t) : psn_t;
begin
  if above_floor(b) > above_floor(a) then
    return b;
  end;
  return a;
end;

function receiver_has(x : psn_t) : boolean;
var
  d : distance_t;
begin
  d := ahead(x, receiver_cum);
  if d < 0 then
    return true;
  end;
  if d >= WINDOW then
    return false;
  end;
  return received[d];
end;

function in_flight() : 0..DATA_SLOTS + ACK_SLOTS;
var
  n : 0..DATA_SLOTS + ACK_SLOTS;
begin
  n := 0;
  for s : data_slot_t do
    if !isundefined(data[s].psn) then
      n := n + 1;
    end;
  end;
  for a : ack_slot_t do
    if !isundefined(acks[a].psn) then
      n := n + 1;
    end;
  end;
  return n;
end;

function data_room() : boolean;
begin
  return in_flight() < FABRIC
       & exists s : data_slot_t do isundefined(data[s].psn) end;
end;

function quiet() : boolean;
begin
  return forall s : data_slot_t do isundefined(data[s].psn) | data[s].old end
       & forall a : ack_slot_t do isundefined(acks[a].psn) | acks[a].old end;
end;

function ack_room() : boolean;
begin
  return exists a : ack_slot_t do isundefined(acks[a].psn) end;
end;


-- Fabric

procedure put_packet(p : psn_t);
var
  placed : boolean;
begin
  placed := false;
  for s : data_slot_t do
    if !placed & isundefined(data[s].psn) then
      data[s].psn := p;
      data[s].old := false;
      placed := true;
    end;
  end;
  assert placed "no room for a packet";
end;

procedure put_ack(p : psn_t; c : psn_t; trimmed : boolean);
var
  placed : boolean;
begin
  placed := false;
  for a : ack_slot_t do
    if !placed & isundefined(acks[a].psn) then
      acks[a].psn := p;
      acks[a].cum_psn := c;
      acks[a].trimmed := trimmed;
      acks[a].old := false;
      placed := true;
    end;
  end;
  assert placed "no room for an acknowledgment";
end;


-- Port pipeline

procedure retransmit_request(x : psn_t);
var
  d : distance_t;
begin
  d := ahead(x, sender_cum);
  assert d < ahead(next_psn, sender_cum) "retransmit request for a packet never sent";
  if d >= 0 then
    if !acked[d] then
      marked[d] := true;
    end;
  end;
end;

-- An acknowledgment that would fall HALF or more below cum_psn is lost on
-- the way, which keeps usage rule 4.
procedure advance_sender(delta : distance_t);
begin
  for k : offset_t do
    if k + delta < WINDOW then
      acked[k] := acked[k + delta];
      marked[k] := marked[k + delta];
    else
      acked[k] := false;
      marked[k] := false;
    end;
  end;

  for a : ack_slot_t do
    if !isundefined(acks[a].psn) then
      if !acks[a].old then
        if ahead(acks[a].psn, sender_cum) - delta <= -HALF
           | ahead(acks[a].cum_psn, sender_cum) - delta <= -HALF then
          undefine acks[a];
        end;
      end;
    end;
  end;

  sender_cum := wrap(sender_cum + delta);
end;


-- Receiver

-- A packet that would fall HALF or more below the receiver's cum_psn is lost
-- on the way, as with acknowledgments.
procedure advance_receiver();
begin
  for k : offset_t do
    if k + 1 < WINDOW then
      received[k] := received[k + 1];
    else
      received[k] := false;
    end;
  end;

  for s : data_slot_t do
    if !isundefined(data[s].psn) then
      if !data[s].old & ahead(data[s].psn, receiver_cum) - 1 <= -HALF then
        undefine data[s];
      end;
    end;
  end;

  receiver_cum := wrap(receiver_cum + 1);
end;

procedure receive(p : psn_t; trimmed : boolean);
var
  d : distance_t;
begin
  d := ahead(p, receiver_cum);
  assert d < WINDOW "packet beyond the window";
  if d >= 0 & !trimmed then
    received[d] := true;
    while received[0] do
      advance_receiver();
    end;
  end;
  put_ack(p, receiver_cum, trimmed);
end;


-- Controller

procedure controller_open(p : psn_t);
begin
  floor := p;
  cursor := p;
  limit := p;
  for k : offset_t do
    bitmap[k] := true;
    hole_requested[k] := false;
    requests[k] := 0;
  end;
  bitmap[p % WINDOW] := false;
  undefine highest_ack;
end;

procedure controller_transmit(p : psn_t);
begin
  if at_or_above(p) then
    bitmap[p % WINDOW] := false;
  end;
end;

procedure forget_below_floor(delta : distance_t);
begin
  for k : offset_t do
    if k + delta < WINDOW then
      hole_requested[k] := hole_requested[k + delta];
      requests[k] := requests[k + delta];
    else
      hole_requested[k] := false;
      requests[k] := 0;
    end;
  end;
  if !isundefined(highest_ack) then
    if ahead(highest_ack, floor) - delta < 0 then
      undefine highest_ack;
    end;
  end;
end;

procedure request(x : psn_t; hole : boolean);
var
  o : distance_t;
begin
  o := ahead(x, floor);
  assert o >= 0 & o < WINDOW "request outside the window";

  if hole then
    assert !hole_requested[o] "hole requested twice";
    assert forall j : offset_t do j > o -> !hole_requested[j] end "holes requested out of PSN order";
    assert !isundefined(highest_ack) "hole requested before the reorder threshold";
    assert o + REORDER < ahead(highest_ack, floor) "hole requested before the reorder threshold";
    hole_requested[o] := true;
  end;

  if FAULT = TRIMMED_TWICE then
    assert requests[o] < 2 "trimmed packet requested more than twice";
    requests[o] := requests[o] + 1;
  end;

  retransmit_request(x);
end;

procedure scan();
var
  x : psn_t;
  found : boolean;
begin
  x := later(floor, cursor);
  found := false;
  while !found & above_floor(x) < above_floor(limit) & above_floor(x) < WINDOW do
    if !bitmap[x % WINDOW] then
      found := true;
      request(x, true);
      if FAULT != FIXED_CURSOR then
        cursor := wrap(x + 1);
      end;
    else
      x := wrap(x + 1);
    end;
  end;
end;

procedure controller_ack(p : psn_t; c : psn_t; trimmed : boolean);
var
  stale : boolean;
  delta : distance_t;
begin
  -- floor
  delta := ahead(later(floor, c), floor);
  assert delta >= 0 "floor moves back";
  forget_below_floor(delta);
  floor := later(floor, c);

  -- stale check
  stale := !at_or_above(p);
  if stale & !trimmed & FAULT = NO_STALE_CHECK then
    bitmap[p % WINDOW] := true;
  end;

  -- bitmap, limit and scanner
  if !stale then
    if !trimmed then
      bitmap[p % WINDOW] := true;
    end;
    limit := later(later(limit, wrap(p - REORDER)), floor);
    if isundefined(highest_ack) then
      highest_ack := p;
    elsif ahead(p, floor) > ahead(highest_ack, floor) then
      highest_ack := p;
    end;
    if trimmed then
      request(p, false);
    else
      scan();
    end;
  end;

  -- A stale acknowledgment still raises cursor and limit to floor. Left
  -- behind, they would look ahead of floor once it has moved half the PSN
  -- space, and the scanner would skip holes.
  if !stale | FAULT != NO_CLAMP then
    cursor := later(cursor, floor);
    limit := later(limit, floor);
  end;
end;


-- Rebase every PSN on the sender's cum_psn. The rules only compare
-- positions, so this folds the rotations of a state into one.
procedure rebase();
var
  shift : psn_t;
  rotated : array[offset_t] of boolean;
begin
  shift := sender_cum;
  for k : offset_t do
    rotated[k] := bitmap[(k + shift) % WINDOW];
  end;
  bitmap := rotated;

  sender_cum := wrap(sender_cum - shift);
  next_psn := wrap(next_psn - shift);
  receiver_cum := wrap(receiver_cum - shift);
  floor := wrap(floor - shift);
  cursor := wrap(cursor - shift);
  limit := wrap(limit - shift);
  if !isundefined(highest_ack) then
    highest_ack := wrap(highest_ack - shift);
  end;
  for s : data_slot_t do
    if !isundefined(data[s].psn) then
      data[s].psn := wrap(data[s].psn - shift);
    end;
  end;
  for a : ack_slot_t do
    if !isundefined(acks[a].psn) then
      acks[a].psn := wrap(acks[a].psn - shift);
      acks[a].cum_psn := wrap(acks[a].cum_psn - shift);
    end;
  end;
end;


-- Sender rules

rule "send a new packet"
  data_room()
  & (!opened | ahead(next_psn, sender_cum) < WINDOW + (FAULT = WIDE_WINDOW ? 1 : 0))
==>
begin
  if !opened then
    controller_open(next_psn);
    opened := true;
  else
    controller_transmit(next_psn);
  end;
  put_packet(next_psn);
  next_psn := wrap(next_psn + 1);
end;

-- Requested packets leave oldest first
ruleset k : offset_t do
  rule "retransmit a requested packet"
    marked[k] & data_room() & forall j : offset_t do j < k -> !marked[j] end
  ==>
  begin
    controller_transmit(wrap(sender_cum + k));
    put_packet(wrap(sender_cum + k));
    marked[k] := false;
  end;
end;

-- The timer runs far longer than a round trip, so it fires only when
-- nothing of the flow is left in the fabric.
rule "retransmission timer"
  FAULT != NO_TIMER & opened & sender_cum != next_psn & quiet()
==>
var
  oldest : psn_t;
begin
  oldest := sender_cum;
  if FAULT = TIMER_NEWEST then
    oldest := wrap(next_psn - 1);
  end;
  controller_transmit(oldest);
  put_packet(oldest);
  marked[ahead(oldest, sender_cum)] := false;
end;

-- A flow is closed only once every packet is acknowledged. Both ends drop
-- the closed flow's messages, so we lose them at once and keep them only
-- to check that dropping them matters.
ruleset q : psn_t do
  rule "open the flow again"
    opened & sender_cum = next_psn & (q = next_psn | FAULT = OLD_ACKS)
  ==>
  begin
    for s : data_slot_t do
      if FAULT != OLD_ACKS then
        undefine data[s];
      elsif !isundefined(data[s].psn) then
        data[s].old := true;
      end;
    end;
    for a : ack_slot_t do
      if FAULT != OLD_ACKS then
        undefine acks[a];
      elsif !isundefined(acks[a].psn) then
        acks[a].old := true;
      end;
    end;
    opened := false;
    sender_cum := q;
    next_psn := q;
    receiver_cum := q;
    for k : offset_t do
      acked[k] := false;
      marked[k] := false;
      received[k] := false;
    end;
    rebase();
  end;
end;


-- Fabric rules

ruleset s : data_slot_t do
  rule "deliver a packet"
    !isundefined(data[s].psn) & ack_room()
  ==>
  var
    p : packet_t;
  begin
    p := data[s];
    undefine data[s];
    if !p.old then
      receive(p.psn, false);
    end;
  end;

  rule "deliver a trimmed packet"
    !isundefined(data[s].psn) & ack_room()
  ==>
  var
    p : packet_t;
  begin
    p := data[s];
    undefine data[s];
    if !p.old then
      receive(p.psn, true);
    end;
  end;

  rule "lose a packet"
    !isundefined(data[s].psn)
  ==>
  begin
    undefine data[s];
  end;
end;

ruleset a : ack_slot_t do
  rule "present an acknowledgment"
    !isundefined(acks[a].psn)
  ==>
  var
    m : ack_t;
    d_psn : distance_t;
    d_cum : distance_t;
  begin
    m := acks[a];
    undefine acks[a];

    -- the port pipeline drops acknowledgments of a closed flow
    if m.old then
      if FAULT = OLD_ACKS & opened then
        controller_ack(m.psn, m.cum_psn, m.trimmed);
      end;
    else
      d_psn := ahead(m.psn, sender_cum);
      d_cum := ahead(m.cum_psn, sender_cum);
      assert d_psn > -HALF & d_psn < ahead(next_psn, sender_cum) "acknowledgment of a packet never sent";
      assert d_cum > -HALF & d_cum <= ahead(next_psn, sender_cum) "cum_psn beyond the packets sent";

      if d_cum > 0 then
        advance_sender(d_cum);
        d_psn := d_psn - d_cum;
      end;
      if !m.trimmed & d_psn >= 0 then
        acked[d_psn] := true;
        marked[d_psn] := false;
      end;

      controller_ack(m.psn, m.cum_psn, m.trimmed);
      rebase();
    end;
  end;

  rule "lose an acknowledgment"
    !isundefined(acks[a].psn)
  ==>
  begin
    undefine acks[a];
  end;
end;


startstate
begin
  opened := false;
  sender_cum := 0;
  next_psn := 0;
  receiver_cum := 0;
  for k : offset_t do
    acked[k] := false;
    marked[k] := false;
    received[k] := false;
    bitmap[k] := true;
    hole_requested[k] := false;
    requests[k] := 0;
  end;
  for s : data_slot_t do
    undefine data[s];
  end;
  for a : ack_slot_t do
    undefine acks[a];
  end;
  floor := 0;
  cursor := 0;
  limit := 0;
  undefine highest_ack;
end;


-- Properties

invariant "every sent packet at or above floor owns its bitmap bit"
  opened -> (ahead(next_psn, floor) >= 0 & ahead(next_psn, floor) <= WINDOW);

invariant "no packet is marked received before the receiver has it"
  opened -> forall k : offset_t do
    k < ahead(next_psn, floor) & bitmap[(floor + k) % WINDOW]
      -> receiver_has(wrap(floor + k))
  end;

invariant "no hole is passed over by the scanner"
  opened -> forall k : offset_t do
    k < ahead(next_psn, floor) & k < ahead(later(floor, cursor), floor)
      -> (receiver_has(wrap(floor + k)) | hole_requested[k])
  end;

liveness "every packet sent can still be acknowledged"
  opened & sender_cum = next_psn;
