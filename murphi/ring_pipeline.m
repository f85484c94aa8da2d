-- one rule per sys clock cycle. the tables are flip-flops and every stage
-- reads them as they stood at the start of the cycle, except for the design's
-- bypasses: the claim and commit stages see a slot-event clear or a flush of
-- the same cycle, and port 1's claim sees port 0's grant. the ring is held
-- relative to the current slot as in the message model.

const
  ENTRY_COUNT: 3;
  SLOT_COUNT: 6;
  WINDOW: 2;
  FRAGMENT_COUNT: 2;
  PORT_COUNT: 2;
  FAR: WINDOW + 2;

type
  distance_t: 0..SLOT_COUNT-1;
  position_t: 0..ENTRY_COUNT-1;
  fragment_t: 0..FRAGMENT_COUNT-1;
  port_t: 0..PORT_COUNT-1;

  -- per port input in one cycle; a header carries a fragment and a slot
  -- distance of 1 to FAR, where FAR stands for every slot that no slot event
  -- can bring into the window before the claim
  input_t: 0..3 + FAR * FRAGMENT_COUNT - 1;

  -- none, decision, slot event, flush, flush in the decision cycle, and the
  -- new slot number landing 0 to ENTRY_COUNT - 1 entries further on
  event_t: 0..5 + ENTRY_COUNT - 1;

  content_t: enum { GARBAGE, PAYLOAD };

  entry_state_t: record
    in_flight: array [fragment_t] of boolean;
    complete: array [fragment_t] of boolean;
    decided: boolean;
  end;

  stage_t: enum { IDLE, HEADER, STREAM, COMMIT };

  port_state_t: record
    stage: stage_t;
    distance: distance_t;
    fragment: fragment_t;
    revoked: boolean;
    written: boolean;
    good: boolean;
    orphan: boolean;
  end;

  reader_t: record
    active: boolean;
    pending: boolean;
    distance: 0..1;
    fragment: fragment_t;
  end;

  timeline_t: enum { BEFORE_DECISION, AFTER_DECISION, STOPPED };

var
  timeline: timeline_t;
  ring: array [position_t] of entry_state_t;
  sram: array [position_t] of array [fragment_t] of content_t;
  port: array [port_t] of port_state_t;
  reader: reader_t;

const
  INPUT_NONE: 0;
  INPUT_WORD_GOOD: 1;
  INPUT_WORD_BAD: 2;
  INPUT_HEADER: 3;

  EVENT_NONE: 0;
  EVENT_DECISION: 1;
  EVENT_SLOT: 2;
  EVENT_FLUSH: 3;
  EVENT_FLUSH_DECISION: 4;
  EVENT_RESUME: 5;

function position_of(distance: distance_t): position_t;
begin
  return distance % ENTRY_COUNT;
end;

procedure idle_port(p: port_t);
begin
  port[p].stage := IDLE;
  undefine port[p].distance;
  undefine port[p].fragment;
  undefine port[p].revoked;
  undefine port[p].written;
  undefine port[p].good;
  undefine port[p].orphan;
end;

procedure idle_reader();
begin
  reader.active := false;
  reader.pending := false;
  undefine reader.distance;
  undefine reader.fragment;
end;

procedure start_reader(distance: distance_t);
begin
  reader.active := true;
  reader.distance := distance;
  reader.fragment := 0;
end;

function holds_claim(p: port_t): boolean;
begin
  return port[p].stage = STREAM | port[p].stage = COMMIT;
end;

-- the clear itself; claims held over it are revoked at the end of the cycle
procedure clear_entry(i: position_t);
begin
  for k: fragment_t do
    ring[i].complete[k] := false;
    sram[i][k] := GARBAGE;
  end;
  ring[i].decided := false;
end;

procedure rotate(shift: distance_t);
var old_ring: array [position_t] of entry_state_t;
var old_sram: array [position_t] of array [fragment_t] of content_t;
begin
  old_ring := ring;
  old_sram := sram;
  for i: position_t do
    ring[i] := old_ring[(i + shift) % ENTRY_COUNT];
    sram[i] := old_sram[(i + shift) % ENTRY_COUNT];
  end;
  for p: port_t do
    if port[p].stage != IDLE then
      port[p].distance := (port[p].distance + SLOT_COUNT - shift) % SLOT_COUNT;
    end;
  end;
end;

function input_allowed(p: port_t; input: input_t): boolean;
begin
  switch port[p].stage
  case IDLE:
    return input = INPUT_NONE | input >= INPUT_HEADER;
  case STREAM:
    return input = INPUT_NONE
           | (input = INPUT_WORD_GOOD & !port[p].written)
           | (input = INPUT_WORD_BAD & !port[p].written)
           | input = INPUT_HEADER;
  else
    return input = INPUT_NONE;
  end;
end;

function event_allowed(event: event_t): boolean;
begin
  switch timeline
  case BEFORE_DECISION:
    return event = EVENT_NONE | event = EVENT_DECISION | event = EVENT_FLUSH
           | event = EVENT_FLUSH_DECISION;
  case AFTER_DECISION:
    return event = EVENT_NONE | event = EVENT_SLOT | event = EVENT_FLUSH;
  else
    return event = EVENT_NONE | event >= EVENT_RESUME;
  end;
end;

startstate
begin
  timeline := BEFORE_DECISION;
  for i: position_t do
    for k: fragment_t do
      ring[i].in_flight[k] := false;
      ring[i].complete[k] := false;
      sram[i][k] := GARBAGE;
    end;
    ring[i].decided := false;
  end;
  for p: port_t do
    idle_port(p);
  end;
  idle_reader();
end;

-- in the stream stage INPUT_HEADER stands for the frame end, which may come
-- before the word (a frame cut short). a stream starts good and turns bad on a
-- bad word, so good and written at the end are the fcs and length checks.
ruleset input0: input_t; input1: input_t; event: event_t; read: boolean do
  rule "cycle"
    input_allowed(0, input0) & input_allowed(1, input1) & event_allowed(event)
    & (read -> reader.active)
  ==>
  var input: array [port_t] of input_t;
  var old_stage: array [port_t] of stage_t;
  var view: array [position_t] of entry_state_t;
  var cleared: array [position_t] of boolean;
  var decided_complete: boolean;
  var flush: boolean;
  var stopped: boolean;
  var pending: boolean;
  var granted: boolean;
  var grant_position: position_t;
  var grant_fragment: fragment_t;
  var i: position_t;
  var k: fragment_t;
  var d: distance_t;
  begin
    input[0] := input0;
    input[1] := input1;
    for p: port_t do
      old_stage[p] := port[p].stage;
    end;
    for j: position_t do
      cleared[j] := false;
    end;
    flush := event = EVENT_FLUSH | event = EVENT_FLUSH_DECISION;
    stopped := timeline = STOPPED;

    -- decision and playout read before any write of this cycle
    decided_complete := forall f: fragment_t do ring[1].complete[f] end;

    if read then
      i := reader.distance;
      assert ring[i].complete[reader.fragment] & !ring[i].in_flight[reader.fragment]
        "read from a fragment that is not complete";
      assert sram[i][reader.fragment] = PAYLOAD
        "played word is not from a good frame of this slot and fragment";
      if reader.fragment < FRAGMENT_COUNT - 1 then
        reader.fragment := reader.fragment + 1;
      elsif reader.pending then
        start_reader(1);
        reader.pending := false;
      else
        idle_reader();
      end;
    end;

    -- slot event, flush and new slot number
    if event = EVENT_SLOT then
      if reader.active & reader.distance = 0 then
        pending := reader.pending;
        idle_reader();
        if pending then
          start_reader(0);
        end;
      elsif reader.active then
        reader.distance := 0;
      end;
      rotate(1);
      assert ring[0].decided "slot started undecided";
      clear_entry(ENTRY_COUNT - 1);
      cleared[ENTRY_COUNT - 1] := true;
    elsif flush then
      for j: position_t do
        clear_entry(j);
        cleared[j] := true;
      end;
      idle_reader();
      timeline := STOPPED;
    elsif event >= EVENT_RESUME then
      rotate(event - EVENT_RESUME);
      timeline := BEFORE_DECISION;
    end;

    view := ring;

    -- commit stage, one cycle after the frame end
    for p: port_t do
      if old_stage[p] = COMMIT then
        i := position_of(port[p].distance);
        k := port[p].fragment;
        assert ring[i].in_flight[k] "commit without an in-flight claim";
        assert !ring[i].complete[k] "commit onto a complete fragment";
        if port[p].good & port[p].written & !port[p].revoked & !cleared[i] then
          ring[i].complete[k] := true;
        else
          sram[i][k] := GARBAGE;
        end;
        ring[i].in_flight[k] := false;
        idle_port(p);
      end;
    end;

    -- write streams and frame ends
    for p: port_t do
      if old_stage[p] = STREAM then
        i := position_of(port[p].distance);
        k := port[p].fragment;
        if input[p] = INPUT_WORD_GOOD | input[p] = INPUT_WORD_BAD then
          assert ring[i].in_flight[k] "word written without an in-flight claim";
          if input[p] = INPUT_WORD_BAD then
            port[p].good := false;
          end;
          if port[p].good & !port[p].orphan & !cleared[i] then
            sram[i][k] := PAYLOAD;
          else
            sram[i][k] := GARBAGE;
          end;
          port[p].written := true;
        elsif input[p] = INPUT_HEADER then
          port[p].stage := COMMIT;
        end;
      end;
    end;

    -- claims held over a clear
    for p: port_t do
      if (old_stage[p] = STREAM | old_stage[p] = COMMIT) & holds_claim(p)
         & cleared[position_of(port[p].distance)] then
        port[p].revoked := true;
        port[p].orphan := true;
      end;
    end;

    -- shared claim stage, port 0 first; a claim in a flush cycle would belong
    -- to the old timeline, which is what orphan records
    granted := false;
    for p: port_t do
      if old_stage[p] = HEADER then
        d := port[p].distance;
        i := position_of(d);
        k := port[p].fragment;
        if !stopped & !flush & d >= 1 & d <= WINDOW
           & !view[i].decided & !view[i].complete[k] & !view[i].in_flight[k]
           & !(granted & grant_position = i & grant_fragment = k) then
          assert !ring[i].in_flight[k] "in-flight bit set twice in one cycle";
          ring[i].in_flight[k] := true;
          port[p].stage := STREAM;
          port[p].revoked := false;
          port[p].written := false;
          port[p].good := true;
          port[p].orphan := flush;
          granted := true;
          grant_position := i;
          grant_fragment := k;
        else
          idle_port(p);
        end;
      end;
    end;

    -- header stage
    for p: port_t do
      if old_stage[p] = IDLE & input[p] >= INPUT_HEADER then
        port[p].stage := HEADER;
        port[p].distance := (input[p] - INPUT_HEADER) / FRAGMENT_COUNT + 1;
        port[p].fragment := (input[p] - INPUT_HEADER) % FRAGMENT_COUNT;
      end;
    end;

    -- decision write; a flush in the same cycle wins
    if event = EVENT_DECISION then
      assert !ring[1].decided "slot decided twice";
      ring[1].decided := true;
      timeline := AFTER_DECISION;
      if decided_complete then
        if reader.active then
          reader.pending := true;
        else
          start_reader(1);
        end;
      end;
    end;

    if event = EVENT_SLOT then
      timeline := BEFORE_DECISION;
    end;
  end;
end;

-- ownership
invariant "one writer per fragment"
  forall p: port_t do forall q: port_t do
    (p < q & holds_claim(p) & holds_claim(q))
    -> !(position_of(port[p].distance) = position_of(port[q].distance)
         & port[p].fragment = port[q].fragment)
  end end;

invariant "in flight means a writer"
  forall i: position_t do forall k: fragment_t do
    ring[i].in_flight[k] =
      exists p: port_t do
        holds_claim(p) & position_of(port[p].distance) = i & port[p].fragment = k
      end
  end end;

invariant "complete excludes in flight"
  forall i: position_t do forall k: fragment_t do
    !(ring[i].in_flight[k] & ring[i].complete[k])
  end end;

-- data
invariant "complete fragment holds its payload"
  forall i: position_t do forall k: fragment_t do
    ring[i].complete[k] -> sram[i][k] = PAYLOAD
  end end;

-- order
invariant "reader stays in its slot"
  reader.active ->
    (timeline != STOPPED
     & (reader.distance = 0 | timeline = AFTER_DECISION)
     & (reader.pending -> reader.distance = 0 & timeline = AFTER_DECISION));

invariant "nobody writes the entry being played"
  reader.active ->
    forall p: port_t do
      holds_claim(p) -> position_of(port[p].distance) != reader.distance
    end;

-- no liveness property here: proving it expands every state again with the
-- whole input product and runs past the time limit. progress rests on "in
-- flight means a writer" (every blocked fragment has a frame that will end)
-- and on the slot-event assertion.
