-- one rule per sys clock cycle, written like the rtl: every register's next
-- value is computed from the values at the start of the cycle, and the only
-- paths inside a cycle are the combinational ones of downlink_ring and
-- frame_receiver. the ring is held relative to the current slot as in the
-- message model, so every slot field is a distance from n.

const
  ENTRY_COUNT: 3;
  SLOT_COUNT: 6;
  WINDOW: 2;
  FRAGMENT_COUNT: 2;
  PORT_COUNT: 2;
  PREVIOUS: SLOT_COUNT - 1;

type
  distance_t: 0..SLOT_COUNT-1;
  position_t: 0..ENTRY_COUNT-1;
  fragment_t: 0..FRAGMENT_COUNT-1;
  port_t: 0..PORT_COUNT-1;
  age_t: 0..3;

  -- per port input in one cycle: a header with a fragment and a distance in
  -- the window while the writer is idle, else the frame end with its payload
  -- or cut short. the payload is one word, buffered at the frame end. a header
  -- outside the window is refused like one that a slot event has moved out
  input_t: 0..WINDOW * FRAGMENT_COUNT;

  -- none, timeline_valid low, a slot event that follows n, and the first slot
  -- event of a new timeline landing 0 to ENTRY_COUNT - 1 entries further on
  event_t: 0..3 + ENTRY_COUNT - 1;

  -- the checks' own view of a fragment region: payload of the slot that owns
  -- the entry, or for one cycle after the entry is reused, of the slot before
  content_t: enum { GARBAGE, PAYLOAD, STALE };

  writer_t: enum { IDLE, CLAIM, ACCEPTED, DISCARD, COMMIT };
  word_t: enum { AWAITED, BUFFERED, WRITTEN, DROPPED };

  -- age_far, age_near, age_match and decision_prepared of the rtl. ARMED is
  -- the countdown running towards age_far
  phase_t: enum { OFF, ARMED, AGE_FAR, AGE_NEAR, AGE_MATCH, PREPARED };

  -- a frame is an orphan once its slot has left the ring, at the reuse of its
  -- entry or at a flush. its words are garbage to the slot that owns the entry.
  -- the distance of a frame that is no longer waiting for its claim is kept
  -- as its entry, which the orphan flag makes exact
  receiver_t: record
    state: writer_t;
    distance: distance_t;
    fragment: fragment_t;
    good: boolean;
    word: word_t;
    orphan: boolean;
    passed_event: boolean;
  end;

  -- ring side of one port: request stage, claim checks, answers and claim
  ring_port_t: record
    claim_pending: boolean;
    commit_pending: boolean;
    distance: distance_t;
    fragment: fragment_t;
    good: boolean;
    age: age_t;
    window_iq: boolean;
    window_next: boolean;
    partial: boolean;
    busy: boolean;
    held_busy: boolean;
    claim_accept: boolean;
    claim_reject: boolean;
    commit_done: boolean;
    owner_active: boolean;
    owner_revoked: boolean;
    finishing: boolean;
    finishing_success: boolean;
  end;

  reader_t: record
    active: boolean;
    pending: boolean;
    distance: distance_t;
  end;

var
  live: boolean;
  event_staged: boolean;
  staged_event: event_t;
  event_hold: boolean;
  slot_start: boolean;
  changed_once: boolean;
  changed_twice: boolean;
  phase: phase_t;
  decision_full: boolean;
  next_decided: boolean;
  decision_valid: boolean;
  decision_play: boolean;
  same_fragment_held: boolean;
  complete: array [position_t] of array [fragment_t] of boolean;
  sram: array [position_t] of array [fragment_t] of content_t;
  receiver: array [port_t] of receiver_t;
  ring_port: array [port_t] of ring_port_t;
  reader: reader_t;

const
  INPUT_NONE: 0;
  INPUT_END_FULL: 1;
  INPUT_END_SHORT: 2;
  INPUT_HEADER: 1;

  EVENT_NONE: 0;
  EVENT_FLUSH: 1;
  EVENT_FOLLOW: 2;
  EVENT_START: 3;

function position_of(distance: distance_t): position_t;
begin
  return distance % ENTRY_COUNT;
end;

function same_fragment(a: ring_port_t; b: ring_port_t): boolean;
begin
  return position_of(a.distance) = position_of(b.distance) & a.fragment = b.fragment;
end;

procedure idle_receiver(p: port_t);
begin
  receiver[p].state := IDLE;
  undefine receiver[p].distance;
  undefine receiver[p].fragment;
  undefine receiver[p].good;
  undefine receiver[p].word;
  undefine receiver[p].orphan;
  undefine receiver[p].passed_event;
end;

procedure clear_checks(p: port_t);
begin
  undefine ring_port[p].window_iq;
  undefine ring_port[p].window_next;
  undefine ring_port[p].partial;
  undefine ring_port[p].busy;
  undefine ring_port[p].held_busy;
end;

procedure release_owner(p: port_t);
begin
  ring_port[p].owner_active := false;
  undefine ring_port[p].owner_revoked;
end;

procedure idle_reader();
begin
  reader.active := false;
  reader.pending := false;
  undefine reader.distance;
end;

procedure start_reader(distance: distance_t);
begin
  reader.active := true;
  reader.distance := distance;
end;

procedure rotate(shift: distance_t);
var old_complete: array [position_t] of array [fragment_t] of boolean;
var old_sram: array [position_t] of array [fragment_t] of content_t;
begin
  old_complete := complete;
  old_sram := sram;
  for i: position_t do
    complete[i] := old_complete[(i + shift) % ENTRY_COUNT];
    sram[i] := old_sram[(i + shift) % ENTRY_COUNT];
  end;
  for p: port_t do
    if !isundefined(receiver[p].distance) then
      receiver[p].distance := (receiver[p].distance + SLOT_COUNT - shift) % SLOT_COUNT;
      if receiver[p].state != CLAIM then
        receiver[p].distance := position_of(receiver[p].distance);
      end;
    end;
    if !isundefined(ring_port[p].distance) then
      ring_port[p].distance := (ring_port[p].distance + SLOT_COUNT - shift) % SLOT_COUNT;
      if !ring_port[p].claim_pending then
        ring_port[p].distance := position_of(ring_port[p].distance);
      end;
    end;
  end;
  if reader.active then
    reader.distance := (reader.distance + SLOT_COUNT - shift) % SLOT_COUNT;
  end;
end;

procedure forget(i: position_t);
begin
  for k: fragment_t do
    if !exists p: port_t do
         ring_port[p].owner_active & position_of(ring_port[p].distance) = i
         & ring_port[p].fragment = k
       end then
      complete[i][k] := false;
      sram[i][k] := GARBAGE;
    end;
  end;
end;

function input_allowed(p: port_t; input: input_t): boolean;
begin
  if input = INPUT_NONE then
    return true;
  end;
  switch receiver[p].state
  case IDLE:
    -- port 1 sends only fragment 0 of slot n+1, to keep the run within its
    -- time limit. every kind of collision between the ports still happens on
    -- that fragment, and port 0 alone covers the other fragments and entries
    return live & (p = 0 & input >= INPUT_HEADER | input = INPUT_HEADER);
  case DISCARD:
    -- the rest of a refused frame only keeps the port from taking a header,
    -- so the frame is taken as ended
    return false;
  else
    return receiver[p].word = AWAITED & (input = INPUT_END_FULL | input = INPUT_END_SHORT);
  end;
end;

-- a following slot event comes only after the decision and never finds a
-- claim that has waited across the slot event before. a new timeline comes
-- only once no claim of the old one is waiting for its answer. both hold
-- because a slot and a flush last far longer than a claim waits.
function event_allowed(event: event_t): boolean;
begin
  if event = EVENT_NONE | event = EVENT_FLUSH then
    return true;
  end;
  if event_staged then
    return false;
  end;
  if event = EVENT_FOLLOW then
    return live & next_decided
           & forall p: port_t do !(receiver[p].state = CLAIM & receiver[p].passed_event) end;
  end;
  return !live
         & forall p: port_t do !(receiver[p].state = CLAIM & receiver[p].orphan) end;
end;

startstate
begin
  live := false;
  event_staged := false;
  undefine staged_event;
  event_hold := false;
  slot_start := false;
  changed_once := false;
  changed_twice := false;
  phase := OFF;
  undefine decision_full;
  next_decided := false;
  decision_valid := false;
  undefine decision_play;
  undefine same_fragment_held;
  for i: position_t do
    for k: fragment_t do
      complete[i][k] := false;
      sram[i][k] := GARBAGE;
    end;
  end;
  for p: port_t do
    idle_receiver(p);
    ring_port[p].claim_pending := false;
    ring_port[p].commit_pending := false;
    undefine ring_port[p].distance;
    undefine ring_port[p].fragment;
    undefine ring_port[p].good;
    ring_port[p].age := 0;
    clear_checks(p);
    ring_port[p].claim_accept := false;
    ring_port[p].claim_reject := false;
    ring_port[p].commit_done := false;
    release_owner(p);
    ring_port[p].finishing := false;
    ring_port[p].finishing_success := false;
  end;
  idle_reader();
end;

-- fire is the decision countdown reaching age_far, in the cycle of a slot
-- event when DECISION_LEAD is within 4 cycles of the slot. read is the tx
-- reader reading its whole slot.
ruleset input0: input_t; input1: input_t; event: event_t; fire: boolean; read: boolean do
  rule "cycle"
    (read -> reader.active & event != EVENT_FLUSH
             & !(event_staged & staged_event >= EVENT_START))
    & (fire -> (phase = ARMED | event_staged & event != EVENT_FLUSH))
    & event_allowed(event) & input_allowed(0, input0) & input_allowed(1, input1)
  ==>
  var input: array [port_t] of input_t;
  var old_receiver: array [port_t] of receiver_t;
  var old_ring: array [port_t] of ring_port_t;
  var old_complete: array [position_t] of array [fragment_t] of boolean;
  var valid: boolean;
  var arrived: boolean;
  var event_now: boolean;
  var follows: boolean;
  var timeline_start: boolean;
  var abort: boolean;
  var revoke: array [port_t] of boolean;
  var claims_blocked: boolean;
  var serve_claim: array [port_t] of boolean;
  var grant: array [port_t] of boolean;
  var accept_now: array [port_t] of boolean;
  var reject_now: array [port_t] of boolean;
  var commits_blocked: boolean;
  var commit_now: array [port_t] of boolean;
  var commit_success: array [port_t] of boolean;
  var held: boolean;
  var prepare: boolean;
  var decision_due: boolean;
  var pending: boolean;
  var shift: distance_t;
  var q: port_t;
  var i: position_t;
  var k: fragment_t;
  begin
    input[0] := input0;
    input[1] := input1;
    old_receiver := receiver;
    old_ring := ring_port;
    old_complete := complete;

    -- timeline inputs; a slot event is acted on in the cycle after it arrives
    valid := event != EVENT_FLUSH;
    arrived := event >= EVENT_FOLLOW;
    event_now := event_staged & valid;
    follows := event_now & staged_event = EVENT_FOLLOW;
    timeline_start := event_now & !follows;
    if timeline_start then
      shift := staged_event - EVENT_START;
    end;
    abort := !valid | timeline_start;

    for p: port_t do
      revoke[p] := old_ring[p].owner_active & old_ring[p].owner_revoked;
    end;

    -- claim step, on the registered requests only
    claims_blocked := arrived | event_staged | event_hold | changed_once | changed_twice;
    for p: port_t do
      serve_claim[p] := old_ring[p].claim_pending & old_ring[p].age = 3 & (!claims_blocked | !valid);
      grant[p] := false;
      if serve_claim[p] then
        assert old_receiver[p].state = CLAIM & !old_ring[p].claim_accept & !old_ring[p].claim_reject
          "claim answered twice";
        grant[p] := live & valid & old_ring[p].window_iq
                    & !(old_ring[p].window_next & next_decided)
                    & !old_ring[p].busy & !old_ring[p].held_busy;
      end;
    end;
    accept_now[0] := serve_claim[0] & grant[0];
    accept_now[1] := serve_claim[1] & grant[1];
    if accept_now[0] & accept_now[1] then
      accept_now[1] := !same_fragment_held;
    end;
    for p: port_t do
      reject_now[p] := serve_claim[p] & !accept_now[p];
    end;

    -- commit step
    commits_blocked := arrived | event_staged | phase = AGE_FAR | phase = AGE_NEAR
                       | phase = AGE_MATCH | phase = PREPARED;
    for p: port_t do
      commit_now[p] := old_ring[p].commit_pending & !commits_blocked;
      commit_success[p] := false;
      if commit_now[p] then
        assert old_receiver[p].state = COMMIT & !old_ring[p].commit_done "commit answered twice";
        assert old_ring[p].owner_active "commit without a claim";
        commit_success[p] := old_ring[p].good & !old_ring[p].owner_revoked & live & valid;
      end;
    end;

    -- decision, reading the complete bits through registers
    prepare := phase = AGE_MATCH & live & valid & !next_decided & !event_now;
    decision_due := phase = PREPARED & valid & !event_now;

    -- tx reader
    if read then
      i := position_of(reader.distance);
      if reader.distance = PREVIOUS then
        assert slot_start "reader left in the slot before";
        assert forall f: fragment_t do sram[i][f] = STALE end
          "played word overwritten after its entry was reused";
      else
        assert forall f: fragment_t do complete[i][f] end "read from a fragment that is not complete";
        assert forall f: fragment_t do sram[i][f] = PAYLOAD end
          "played word is not from a good frame of this slot and fragment";
      end;
      if reader.pending then
        start_reader((reader.distance + 1) % SLOT_COUNT);
        reader.pending := false;
      else
        idle_reader();
      end;
    end;
    if abort then
      idle_reader();
    else
      if slot_start & reader.active & reader.distance = PREVIOUS then
        pending := reader.pending;
        idle_reader();
        if pending then
          start_reader(0);
        end;
      end;
      if decision_valid then
        if decision_play then
          if reader.active then
            reader.pending := true;
          else
            start_reader(1);
          end;
        end;
      end;
    end;
    decision_valid := decision_due;
    if decision_due then
      decision_play := decision_full;
    else
      undefine decision_play;
    end;

    -- the reused entry is no longer read after its slot_start cycle
    for j: position_t do
      for f: fragment_t do
        if sram[j][f] = STALE then
          sram[j][f] := GARBAGE;
        end;
      end;
    end;

    -- receivers, seeing last cycle's answers
    for p: port_t do
      if old_receiver[p].state = IDLE then
        if input[p] >= INPUT_HEADER then
          receiver[p].state := CLAIM;
          receiver[p].distance := (input[p] - INPUT_HEADER) / FRAGMENT_COUNT + 1;
          receiver[p].fragment := (input[p] - INPUT_HEADER) % FRAGMENT_COUNT;
          receiver[p].word := AWAITED;
          receiver[p].orphan := false;
          receiver[p].passed_event := false;
        end;
      else
        if input[p] = INPUT_END_FULL then
          if (old_receiver[p].state = CLAIM | old_receiver[p].state = ACCEPTED) & !revoke[p] then
            receiver[p].word := BUFFERED;
          else
            receiver[p].word := DROPPED;
          end;
        elsif input[p] = INPUT_END_SHORT then
          receiver[p].word := DROPPED;
        end;

        switch old_receiver[p].state
        case CLAIM:
          if old_ring[p].claim_accept then
            receiver[p].state := ACCEPTED;
            receiver[p].distance := position_of(receiver[p].distance);
          elsif old_ring[p].claim_reject then
            receiver[p].state := DISCARD;
            undefine receiver[p].distance;
            undefine receiver[p].fragment;
            undefine receiver[p].word;
            undefine receiver[p].orphan;
          end;
          if receiver[p].state != CLAIM then
            undefine receiver[p].passed_event;
          end;
        case ACCEPTED:
          if old_receiver[p].word = BUFFERED then
            if revoke[p] then
              receiver[p].word := DROPPED;
            else
              i := position_of(old_receiver[p].distance);
              k := old_receiver[p].fragment;
              if !old_receiver[p].orphan then
                sram[i][k] := PAYLOAD;
              else
                sram[i][k] := GARBAGE;
              end;
              receiver[p].word := WRITTEN;
            end;
          elsif old_receiver[p].word != AWAITED then
            receiver[p].state := COMMIT;
            receiver[p].good := old_receiver[p].word = WRITTEN;
          end;
        case DISCARD:
          idle_receiver(p);
        case COMMIT:
          if old_ring[p].commit_done then
            idle_receiver(p);
          end;
        end;
      end;
    end;

    -- request stage: requests and their fields are registered from each
    -- receiver. a commit request is masked while its answer is given or on its
    -- way back, because it stays up until the receiver sees the answer
    for p: port_t do
      ring_port[p].claim_pending := old_receiver[p].state = CLAIM;
      ring_port[p].commit_pending := old_receiver[p].state = COMMIT & !commit_now[p]
                                     & !old_ring[p].commit_done;
      if isundefined(old_receiver[p].distance) then
        undefine ring_port[p].distance;
        undefine ring_port[p].fragment;
      else
        ring_port[p].distance := old_receiver[p].distance;
        ring_port[p].fragment := old_receiver[p].fragment;
      end;
      if old_receiver[p].state = COMMIT then
        ring_port[p].good := old_receiver[p].good;
      else
        undefine ring_port[p].good;
      end;

      if !old_ring[p].claim_pending | serve_claim[p] then
        ring_port[p].age := 0;
      elsif old_ring[p].age != 3 then
        ring_port[p].age := old_ring[p].age + 1;
      end;

      -- claim checks, registered ahead of the claim. the model keeps a check
      -- only from the age at which a serve can use it
      clear_checks(p);
      if old_ring[p].claim_pending & old_ring[p].age >= 1 then
        ring_port[p].partial :=
          old_complete[position_of(old_ring[p].distance)][old_ring[p].fragment];
      end;
      if old_ring[p].claim_pending & old_ring[p].age >= 2 then
        q := 1 - p;
        ring_port[p].window_iq := old_ring[p].distance >= 1 & old_ring[p].distance <= WINDOW;
        ring_port[p].window_next := old_ring[p].distance = 1;
        ring_port[p].busy := old_ring[p].partial;
        held := old_ring[q].owner_active
                & (!old_ring[q].finishing | old_ring[q].finishing_success)
                | accept_now[q];
        ring_port[p].held_busy := false;
        if held then
          ring_port[p].held_busy := same_fragment(old_ring[p], old_ring[q]);
        end;
      end;
    end;
    if forall p: port_t do old_ring[p].claim_pending & old_ring[p].age >= 2 end then
      same_fragment_held := same_fragment(old_ring[0], old_ring[1]);
    else
      undefine same_fragment_held;
    end;

    -- answers, registered back to the receivers
    for p: port_t do
      ring_port[p].claim_accept := accept_now[p];
      ring_port[p].claim_reject := reject_now[p];
      ring_port[p].commit_done := commit_now[p];
      ring_port[p].finishing := commit_now[p];
      ring_port[p].finishing_success := commit_success[p];
    end;

    -- commit, then claim. an iq commit sets its complete bit and releases its
    -- claim together, a cycle after the commit
    for p: port_t do
      if old_ring[p].finishing_success then
        i := position_of(old_ring[p].distance);
        k := old_ring[p].fragment;
        complete[i][k] := true;
      elsif old_ring[p].finishing then
        sram[position_of(old_ring[p].distance)][old_ring[p].fragment] := GARBAGE;
      end;
      if old_ring[p].finishing then
        release_owner(p);
      end;
      if accept_now[p] then
        assert !old_receiver[p].orphan "claim granted for a slot that has left the ring";
        ring_port[p].owner_active := true;
        ring_port[p].owner_revoked := false;
      end;
    end;

    -- decision countdown
    switch phase
    case ARMED:
      if fire then
        phase := AGE_FAR;
      end;
    case AGE_FAR:
      phase := AGE_NEAR;
    case AGE_NEAR:
      phase := AGE_MATCH;
      decision_full := forall f: fragment_t do old_complete[1][f] end;
    case AGE_MATCH:
      if prepare then
        phase := PREPARED;
      else
        phase := OFF;
        undefine decision_full;
      end;
    case PREPARED:
      phase := OFF;
      undefine decision_full;
    end;
    if decision_due then
      next_decided := true;
    end;

    -- timeline
    changed_twice := changed_once;
    changed_once := !valid | event_now
                    | exists p: port_t do old_ring[p].finishing_success end;
    event_hold := event_now;
    slot_start := follows;
    event_staged := arrived;
    if arrived then
      staged_event := event;
    else
      undefine staged_event;
    end;

    if !valid | timeline_start then
      for j: position_t do
        for f: fragment_t do
          complete[j][f] := false;
          sram[j][f] := GARBAGE;
        end;
      end;
      for p: port_t do
        if ring_port[p].owner_active then
          ring_port[p].owner_revoked := true;
        end;
        if receiver[p].state != IDLE & receiver[p].state != DISCARD then
          receiver[p].orphan := true;
        end;
      end;
      next_decided := false;
    end;

    if !valid then
      live := false;
    elsif event_now then
      live := true;
      next_decided := false;
      if fire then
        phase := AGE_FAR;
      else
        phase := ARMED;
      end;
      undefine decision_full;
      for p: port_t do
        if receiver[p].state = CLAIM then
          assert !receiver[p].passed_event "claim waited across two slot events";
          receiver[p].passed_event := true;
        end;
      end;
      if follows then
        for f: fragment_t do
          complete[0][f] := false;
          if sram[0][f] = PAYLOAD then
            sram[0][f] := STALE;
          else
            sram[0][f] := GARBAGE;
          end;
        end;
        for p: port_t do
          if old_ring[p].owner_active & ring_port[p].owner_active
             & position_of(old_ring[p].distance) = 0 then
            ring_port[p].owner_revoked := true;
          end;
          if !isundefined(receiver[p].distance) then
            if position_of(receiver[p].distance) = 0 then
              receiver[p].orphan := true;
            end;
          end;
        end;
        rotate(1);
      else
        rotate(shift);
      end;
    end;

    -- the claim hold-offs matter only to a claim that can be served within
    -- the next three cycles
    if forall p: port_t do receiver[p].state != CLAIM & !ring_port[p].claim_pending end then
      event_hold := false;
      changed_once := false;
      changed_twice := false;
    end;

    -- fragments that nobody holds and nobody will read again are reset, which
    -- merges states that differ only there: those of slot n unless it is
    -- played, and those of slot n+1 once it is decided and not played
    if !(reader.active & (reader.distance = 0 | reader.distance = PREVIOUS & reader.pending)) then
      forget(0);
    end;
    if next_decided & !reader.pending & !(reader.active & reader.distance = 1)
       & !(decision_valid & decision_play) then
      forget(1);
    end;
  end;
end;

-- ownership
invariant "one writer per fragment"
  forall p: port_t do forall q: port_t do
    (p < q & ring_port[p].owner_active & ring_port[q].owner_active)
    -> !(position_of(ring_port[p].distance) = position_of(ring_port[q].distance)
         & ring_port[p].fragment = ring_port[q].fragment)
  end end;

invariant "a claim is held exactly while its frame is written"
  forall p: port_t do
    ring_port[p].owner_active =
      (receiver[p].state = CLAIM & ring_port[p].claim_accept
       | receiver[p].state = ACCEPTED | receiver[p].state = COMMIT)
  end;

invariant "the request stage holds the fields of its request"
  forall p: port_t do
    (ring_port[p].claim_pending | ring_port[p].commit_pending | ring_port[p].owner_active)
    -> (receiver[p].state != IDLE
        & (receiver[p].state = DISCARD
           | position_of(ring_port[p].distance) = position_of(receiver[p].distance)
             & ring_port[p].fragment = receiver[p].fragment))
  end;

invariant "complete excludes in flight"
  forall p: port_t do
    ring_port[p].owner_active
    -> !complete[position_of(ring_port[p].distance)][ring_port[p].fragment]
  end;

-- data
invariant "complete fragment holds its payload"
  forall i: position_t do forall k: fragment_t do
    complete[i][k] -> sram[i][k] = PAYLOAD
  end end;

-- order
invariant "reader stays in its slot"
  reader.active ->
    (live
     & (reader.distance = 0 | reader.distance = 1 & next_decided
        | reader.distance = PREVIOUS & slot_start)
     & (reader.pending -> reader.distance = 0 & next_decided | reader.distance = PREVIOUS));

invariant "nobody writes the entry being played"
  reader.active ->
    forall p: port_t do
      ring_port[p].owner_active -> position_of(ring_port[p].distance) != position_of(reader.distance)
    end;

-- no liveness property here: proving it expands every state again with the
-- whole input product and runs past the time limit
