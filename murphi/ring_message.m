-- the ring is held relative to the current slot n: position i is the entry of
-- slot n+i and a slot field is given as its distance from n. every rule
-- commutes with a rotation of the slot numbers, so this only merges copies of
-- one state.

const
  ENTRY_COUNT: 4;
  SLOT_COUNT: 8;
  WINDOW: 3;
  FRAGMENT_COUNT: 2;
  WORD_COUNT: 2;
  PORT_COUNT: 2;

type
  distance_t: 0..SLOT_COUNT-1;
  position_t: 0..ENTRY_COUNT-1;
  fragment_t: 0..FRAGMENT_COUNT-1;
  fragment_field_t: 0..FRAGMENT_COUNT;
  word_t: 0..WORD_COUNT-1;
  word_count_t: 0..WORD_COUNT;
  port_t: 0..PORT_COUNT-1;

  -- the checks' own view of one sram word: payload only when written by a
  -- good frame of the slot that owns the entry now
  content_t: enum { GARBAGE, PAYLOAD };

  entry_state_t: record
    in_flight: array [fragment_t] of boolean;
    complete: array [fragment_t] of boolean;
    decided: boolean;
  end;

  receiver_phase_t: enum { RECEIVER_IDLE, RECEIVER_WRITING };

  receiver_t: record
    phase: receiver_phase_t;
    revoked: boolean;
    distance: distance_t;
    fragment: fragment_t;
    good: boolean;
    orphan: boolean;
    next_word: word_count_t;
  end;

  reader_t: record
    active: boolean;
    pending: boolean;
    distance: distance_t;
    fragment: fragment_t;
    word: word_t;
  end;

  timeline_t: enum { BEFORE_DECISION, AFTER_DECISION, STOPPED };

var
  timeline: timeline_t;
  ring: array [position_t] of entry_state_t;
  sram: array [position_t] of array [fragment_t] of array [word_t] of content_t;
  receiver: array [port_t] of receiver_t;
  reader: reader_t;

  -- slot n+1 from its decision to its slot event: the marker's silent bit,
  -- whether the reader has started on it, and the checks' own view of whether
  -- it had to be streamed
  next_silent: boolean;
  next_streamed: boolean;
  next_due: boolean;

function position_of(distance: distance_t): position_t;
begin
  return distance % ENTRY_COUNT;
end;

procedure clear_receiver(p: port_t);
begin
  receiver[p].phase := RECEIVER_IDLE;
  undefine receiver[p].revoked;
  undefine receiver[p].distance;
  undefine receiver[p].fragment;
  undefine receiver[p].good;
  undefine receiver[p].orphan;
  undefine receiver[p].next_word;
end;

procedure clear_reader();
begin
  reader.active := false;
  reader.pending := false;
  undefine reader.distance;
  undefine reader.fragment;
  undefine reader.word;
end;

procedure start_reader(distance: distance_t);
begin
  next_streamed := true;
  reader.active := true;
  reader.distance := distance;
  reader.fragment := 0;
  reader.word := 0;
end;

procedure mark_garbage(i: position_t; k: fragment_t);
begin
  for w: word_t do
    sram[i][k][w] := GARBAGE;
  end;
end;

-- complete and decided go; in-flight bits stay with their writers, whose
-- claims are revoked so that their commit cannot mark the new slot
procedure clear_entry(i: position_t);
begin
  for k: fragment_t do
    ring[i].complete[k] := false;
  end;
  ring[i].decided := false;
  for p: port_t do
    if receiver[p].phase = RECEIVER_WRITING & position_of(receiver[p].distance) = i then
      receiver[p].revoked := true;
    end;
  end;
end;

-- the checks' side of a clear: the entry now belongs to another slot
procedure forget_entry(i: position_t);
begin
  for k: fragment_t do
    mark_garbage(i, k);
  end;
  for p: port_t do
    if receiver[p].phase = RECEIVER_WRITING & position_of(receiver[p].distance) = i then
      receiver[p].orphan := true;
    end;
  end;
end;

-- move every position and distance by shift slots towards the present
procedure rotate(shift: distance_t);
var old_ring: array [position_t] of entry_state_t;
var old_sram: array [position_t] of array [fragment_t] of array [word_t] of content_t;
begin
  old_ring := ring;
  old_sram := sram;
  for i: position_t do
    ring[i] := old_ring[(i + shift) % ENTRY_COUNT];
    sram[i] := old_sram[(i + shift) % ENTRY_COUNT];
  end;
  for p: port_t do
    if receiver[p].phase = RECEIVER_WRITING then
      receiver[p].distance := (receiver[p].distance + SLOT_COUNT - shift) % SLOT_COUNT;
    end;
  end;
end;

startstate
begin
  timeline := BEFORE_DECISION;
  for i: position_t do
    for k: fragment_t do
      ring[i].in_flight[k] := false;
      ring[i].complete[k] := false;
      mark_garbage(i, k);
    end;
    ring[i].decided := false;
  end;
  for p: port_t do
    clear_receiver(p);
  end;
  clear_reader();
  undefine next_silent;
  undefine next_streamed;
  undefine next_due;
end;

-- header and claim
ruleset p: port_t; d: distance_t; k: fragment_field_t; good: boolean; fields_ok: boolean do
  rule "header"
    receiver[p].phase = RECEIVER_IDLE
  ==>
  var i: position_t;
  begin
    if timeline != STOPPED & fields_ok & k < FRAGMENT_COUNT & d >= 1 & d <= WINDOW then
      i := position_of(d);
      if !ring[i].decided & !ring[i].complete[k] & !ring[i].in_flight[k] then
        ring[i].in_flight[k] := true;
        receiver[p].phase := RECEIVER_WRITING;
        receiver[p].revoked := false;
        receiver[p].distance := d;
        receiver[p].fragment := k;
        receiver[p].good := good;
        receiver[p].orphan := false;
        receiver[p].next_word := 0;
      end;
    end;
  end;
end;

ruleset p: port_t do
  rule "write word"
    receiver[p].phase = RECEIVER_WRITING & receiver[p].next_word < WORD_COUNT
  ==>
  var i: position_t;
  begin
    i := position_of(receiver[p].distance);
    assert ring[i].in_flight[receiver[p].fragment] "word written without an in-flight claim";
    if receiver[p].good & !receiver[p].orphan then
      sram[i][receiver[p].fragment][receiver[p].next_word] := PAYLOAD;
    else
      sram[i][receiver[p].fragment][receiver[p].next_word] := GARBAGE;
    end;
    receiver[p].next_word := receiver[p].next_word + 1;
  end;

  -- the fcs is good exactly when the payload is the one the server sent, and
  -- a frame cut short or running long is bad
  rule "frame end"
    receiver[p].phase = RECEIVER_WRITING
    & (receiver[p].next_word = WORD_COUNT | !receiver[p].good)
  ==>
  var i: position_t;
  begin
    i := position_of(receiver[p].distance);
    assert ring[i].in_flight[receiver[p].fragment] "commit without an in-flight claim";
    assert !ring[i].complete[receiver[p].fragment] "commit onto a complete fragment";
    if receiver[p].good & !receiver[p].revoked then
      ring[i].complete[receiver[p].fragment] := true;
    else
      mark_garbage(i, receiver[p].fragment);
    end;
    ring[i].in_flight[receiver[p].fragment] := false;
    clear_receiver(p);
  end;
end;

-- the ring decides from the complete bits and the links alone. downlink is the
-- slot's direction bit, which only the timer and the gates may use.
ruleset links_up: boolean; downlink: boolean do
  rule "decision"
    timeline = BEFORE_DECISION
  ==>
  var play: boolean;
  begin
    assert !ring[1].decided "slot decided twice";
    ring[1].decided := true;
    next_due := links_up & forall k: fragment_t do ring[1].complete[k] end;
    next_streamed := false;
    play := links_up & forall k: fragment_t do ring[1].complete[k] end;
    next_silent := !play;
    if play then
      if reader.active then
        reader.pending := true;
      else
        start_reader(1);
      end;
    end;
    timeline := AFTER_DECISION;
  end;
end;

-- slot event; a reader still in the slot that ends is cut off
rule "slot event"
  timeline = AFTER_DECISION
==>
var pending: boolean;
begin
  rotate(1);
  if reader.active then
    reader.distance := (reader.distance + SLOT_COUNT - 1) % SLOT_COUNT;
  end;
  if reader.active & reader.distance = SLOT_COUNT - 1 then
    pending := reader.pending;
    clear_reader();
    if pending then
      start_reader(0);
    end;
  end;
  assert ring[0].decided "slot started undecided";
  assert next_streamed = !next_silent "marker does not say whether data follows";
  assert next_due -> next_streamed "complete slot with both links up not streamed";
  undefine next_silent;
  undefine next_streamed;
  undefine next_due;
  clear_entry(ENTRY_COUNT - 1);
  forget_entry(ENTRY_COUNT - 1);
  timeline := BEFORE_DECISION;
end;

rule "read word"
  reader.active
==>
var i: position_t;
begin
  i := position_of(reader.distance);
  assert ring[i].complete[reader.fragment] & !ring[i].in_flight[reader.fragment]
    "read from a fragment that is not complete";
  assert sram[i][reader.fragment][reader.word] = PAYLOAD
    "played word is not from a good frame of this slot and fragment";
  if reader.word < WORD_COUNT - 1 then
    reader.word := reader.word + 1;
  elsif reader.fragment < FRAGMENT_COUNT - 1 then
    reader.fragment := reader.fragment + 1;
    reader.word := 0;
  elsif reader.pending then
    start_reader(1);
    reader.pending := false;
  else
    clear_reader();
  end;
end;

rule "restart flush"
  timeline != STOPPED
==>
begin
  for i: position_t do
    clear_entry(i);
  end;
  for i: position_t do
    forget_entry(i);
  end;
  clear_reader();
  undefine next_silent;
  undefine next_streamed;
  undefine next_due;
  timeline := STOPPED;
end;

-- the new slot number may land anywhere on the old entries
ruleset shift: distance_t do
  rule "restart slot number"
    timeline = STOPPED
  ==>
  begin
    rotate(shift);
    timeline := BEFORE_DECISION;
  end;
end;

-- ownership
invariant "one writer per fragment"
  forall p: port_t do forall q: port_t do
    (p < q & receiver[p].phase = RECEIVER_WRITING & receiver[q].phase = RECEIVER_WRITING)
    -> !(position_of(receiver[p].distance) = position_of(receiver[q].distance)
         & receiver[p].fragment = receiver[q].fragment)
  end end;

invariant "in flight means a writer"
  forall i: position_t do forall k: fragment_t do
    ring[i].in_flight[k] =
      exists p: port_t do
        receiver[p].phase = RECEIVER_WRITING & position_of(receiver[p].distance) = i
        & receiver[p].fragment = k
      end
  end end;

invariant "complete excludes in flight"
  forall i: position_t do forall k: fragment_t do
    !(ring[i].in_flight[k] & ring[i].complete[k])
  end end;

-- data
invariant "complete fragment holds its payload"
  forall i: position_t do forall k: fragment_t do
    ring[i].complete[k] -> forall w: word_t do sram[i][k][w] = PAYLOAD end
  end end;

-- order
invariant "reader stays in its slot"
  reader.active ->
    (timeline != STOPPED
     & (reader.distance = 0 | (reader.distance = 1 & timeline = AFTER_DECISION))
     & (reader.pending -> reader.distance = 0 & timeline = AFTER_DECISION));

invariant "nobody writes the entry being played"
  reader.active ->
    forall p: port_t do
      receiver[p].phase = RECEIVER_WRITING
      -> position_of(receiver[p].distance) != position_of(reader.distance)
    end;

-- deadlock
liveness "ports and reader drain"
  receiver[0].phase = RECEIVER_IDLE & receiver[1].phase = RECEIVER_IDLE & !reader.active;

liveness "slots advance"
  timeline = BEFORE_DECISION;
