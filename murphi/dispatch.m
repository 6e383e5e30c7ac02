-- cycle model of the dispatch pipeline: intake, tail and head banks, one class window,
-- grant insert, refill, park and eviction, the store's park entries and room flag, the
-- speculation tracker and the transmit port

const
  DESTS: 3;
  WINDOW: 1;
  SLOTS: 6;
  MAX_ARRIVALS: 3;
  TAGS: 2;
  GRANT_BOUND: 6;

  -- bound in cycles from the start of a parked granted queue to its write into the window, 0 for
  -- no count: the sweep's reinsert waits at S0 behind at most two grants of the model and the
  -- reinsert of the other due queue, then takes S1 to S4
  DUE_BOUND: 0;

  -- park entries of the store and its room flag, which is set while fewer than PARK_ADMIT
  -- entries are held or on their way, so that at most PARK_ADMIT are held when it falls. The
  -- design admits three and the model one, so that the parks of three descriptors reach the
  -- entries beyond. Without the parks of other windows the flag falls on a park of the window
  -- itself, so a window of one entry evicts no moved entry before the flag is set again, and one
  -- of two entries at most one.
  PARK_ADMIT: 1;
  PARK_ENTRIES: 1;

  -- parks presented by the other three class windows, one a cycle for the whole store. While the
  -- flag is set they may be leaves or grant victims, and while it is clear only moved grant
  -- victims, at most OTHER_VICTIMS of them until the flag is set again (two a window by the
  -- design's argument)
  OTHER_PARKS: false;
  OTHER_VICTIMS: 6;

  -- reads of queues outside the model may keep the store's bank from draining in any cycle.
  -- Without them a park entry drains in every cycle in which no operation reads the store
  OUTSIDE_READS: false;

  -- environment choices that a configuration may leave out: grants with a far wait, and the
  -- hold of the intake
  FAR_WAITS: true;
  INTAKE_HOLDS: true;

  -- choices of the cycle rule that a configuration keeps. A smaller ruleset saves guard
  -- evaluations and leaves the states as they are
  HOLD_CHOICES: INTAKE_HOLDS ? 1 : 0;
  GRANT_KINDS: FAR_WAITS ? 2 : 1;
  START_CHOICES: FAR_WAITS ? DESTS : 0;
  DRAIN_CHOICES: OUTSIDE_READS ? 1 : 0;
  OTHER_CHOICES: OTHER_PARKS ? 1 : 0;

  -- read-ahead of the next plain message of one entry, which the window takes in place at the
  -- entry's last pick or once it is done, and writes of nmin, which drop it
  READ_AHEAD: false;
  NMIN_WRITES: true;
  NMIN_CHOICES: (READ_AHEAD & NMIN_WRITES) ? 1 : 0;

  -- insert victims restricted to waiting and granted-unstarted entries, as in the dispatch RTL
  RTL_VICTIMS: false;

  -- deliberate faults for the mutant runs, 0 for none
  MUTANT: 0;

type
  dest_t: 0..DESTS-1;
  word_t: 0..(DESTS-1)/2;
  slot_t: 0..SLOTS-1;
  entry_t: 0..WINDOW-1;
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  msg_t: 0..MAX_ARRIVALS-1;
  arrivals_t: 0..MAX_ARRIVALS;
  age_t: 0..GRANT_BOUND;
  due_age_t: 0..DUE_BOUND;
  park_count_t: 0..PARK_ENTRIES;
  other_count_t: 0..OTHER_VICTIMS;
  stage_t: 1..4;

  chunk_t: enum {NONE, SPECULATING, WAITING, GRANTED};
  entry_state_t: enum {FREE, RESERVED, RESIDENT};
  packet_kind_t: enum {PLAIN, SPEC, REPLAY};
  replay_t: enum {NOT_STARTED, REPLAYING, DONE};
  ahead_t: enum {IDLE, ASKING, READING, HELD};

  -- dest and msg are not stored by the hardware; they name the message for the checks
  descriptor_t: record
    free: boolean;
    written: boolean;
    link: slot_t;
    large: boolean;
    progress: count_t;
    dest: dest_t;
    msg: msg_t;
  end;

  -- a granted record is parked with its start (the sweep brings it back once due) or started
  head_record_t: record
    head: slot_t;
    chunk: chunk_t;
    started: boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    dest: dest_t;
    slot: slot_t;
    large: boolean;
    index: count_t;
    chunk: chunk_t;
    started: boolean;
    moved: boolean;
  end;

  tracker_t: record
    owned: boolean;
    owner: dest_t;
    issued: count_t;
    recorded: array[tag_t] of boolean;
    acked: array[tag_t] of boolean;
    responded: array[tag_t] of boolean;
    stopped: boolean;
    replay: replay_t;
    replay_set: array[tag_t] of boolean;
    replay_next: count_t;
  end;

  decision_t: record
    valid: boolean;
    dest: dest_t;
    msg: msg_t;
    index: tag_t;
    kind: packet_kind_t;
    last: boolean;
  end;

  intake_t: record
    valid: boolean;
    dest: dest_t;
    large: boolean;
    slot: slot_t;
    msg: msg_t;
    tail: slot_t;
  end;

  event_t: record
    valid: boolean;
    dest: dest_t;
  end;

  completion_t: record
    valid: boolean;
    dest: dest_t;
    slot: slot_t;
    next: slot_t;
    written: boolean;
  end;

  grant_in_t: record
    valid: boolean;
    dest: dest_t;
    far: boolean;
  end;

  update_t: record
    valid: boolean;
    dest: dest_t;
    entry: entry_t;
  end;

  operation_t: record
    valid: boolean;
    insert: boolean;
    granted: boolean;
    reinsert: boolean;
    dest: dest_t;
    reserved: boolean;
    entry: entry_t;
    victim: dest_t;
    fetched: head_record_t;
    large: boolean;
    progress: count_t;
  end;

  state_t: record
    descriptor: array[slot_t] of descriptor_t;
    tail: array[dest_t] of slot_t;
    head: array[dest_t] of head_record_t;
    active: array[dest_t] of boolean;
    pending: array[dest_t] of boolean;
    window: array[entry_t] of entry_rec_t;
    pointer: entry_t;
    tracker: tracker_t;
    intake1: intake_t;
    intake2: intake_t;
    arrival: event_t;
    completion: completion_t;
    grant: grant_in_t;
    update: update_t;
    op1: operation_t;
    op2: operation_t;
    op3: operation_t;
    op4: operation_t;
    candidate: decision_t;
    output: decision_t;
    written_entry: 0..WINDOW;
    victim_clear: boolean;
    park_held: park_count_t;
    park_staged: boolean;
    other_victims: other_count_t;

    -- read-ahead: the entry, the next slot to read or the slot held, the stage of the read and
    -- its stale flag, and the finished slot of a hand-in, SLOTS when empty
    ahead: ahead_t;
    ahead_entry: entry_t;
    ahead_slot: slot_t;
    ahead_stage: stage_t;
    ahead_stale: boolean;
    finished: 0..SLOTS;

    -- pipeline slots taken at S0 by grants of this window, which no other window's grant can use
    grant_slot: array[stage_t] of boolean;

    -- environment and checks
    start_passed: array[dest_t] of boolean;
    reserved: array[dest_t] of boolean;
    granted: array[dest_t] of boolean;
    grant_age: array[dest_t] of age_t;
    grant_waiting: array[dest_t] of boolean;
    due_age: array[dest_t] of due_age_t;
    arrivals: arrivals_t;
    enqueued: array[dest_t] of arrivals_t;
    sent_messages: array[dest_t] of arrivals_t;
    sent_index: array[dest_t] of count_t;
    head_word_written: array[word_t] of boolean;
    finished_toggle: boolean;
  end;

var
  s: state_t;

function word(d: dest_t): word_t;
begin
  return d / 2;
end;

-- the store's registered room flag, formed from the entries held in the next cycle and the park
-- presented in this one, which is staged in the next
function park_room(w: state_t): boolean;
begin
  if w.park_staged & MUTANT != 14 then
    return w.park_held + 1 < PARK_ADMIT;
  endif;
  return w.park_held < PARK_ADMIT;
end;

procedure clear_decision(var x: decision_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_entry(var x: entry_rec_t);
begin
  undefine x;
  x.state := FREE;
end;

procedure clear_operation(var x: operation_t);
begin
  undefine x;
  x.valid := false;
end;

function resident_entry(w: state_t; d: dest_t): entry_t;
begin
  for x: entry_t do
    if w.window[x].state = RESIDENT then
      if w.window[x].dest = d then return x; endif;
    endif;
  endfor;
  error "no resident entry";
end;

function is_resident(w: state_t; d: dest_t): boolean;
begin
  for x: entry_t do
    if w.window[x].state = RESIDENT then
      if w.window[x].dest = d then return true; endif;
    endif;
  endfor;
  return false;
end;

function in_operation(w: state_t; d: dest_t): boolean;
begin
  if w.op1.valid then if w.op1.dest = d then return true; endif; endif;
  if w.op2.valid then if w.op2.dest = d then return true; endif; endif;
  if w.op3.valid then if w.op3.dest = d then return true; endif; endif;
  if w.op4.valid then if w.op4.dest = d then return true; endif; endif;
  return false;
end;

-- parked with a granted start that has passed, so the sweep reinserts it
function due(w: state_t; d: dest_t): boolean;
begin
  if w.pending[d] | w.head[d].chunk != GRANTED | !w.start_passed[d] then return false; endif;
  if w.head[d].started then return false; endif;
  return !is_resident(w, d) & !in_operation(w, d);
end;

-- an operation that takes its entry by the insert's victim rule
function victim_rule(x: operation_t): boolean;
begin
  return x.insert | x.granted | (x.reinsert & MUTANT != 15);
end;

-- an entry that must not be parked, evicted or replaced in this cycle
function locked(o: state_t; w: state_t; x: entry_t): boolean;
begin
  if w.window[x].state != RESIDENT then return true; endif;
  if MUTANT != 6 then
    if o.update.valid then
      if o.update.entry = x then return true; endif;
    endif;
    if o.grant.valid then
      if o.grant.dest = w.window[x].dest then return true; endif;
    endif;
  endif;
  return false;
end;

-- locked by a grant to a resident queue in its cycle 1 or 2
function grant_locked(o: state_t; w: state_t; x: entry_t): boolean;
begin
  if w.window[x].state != RESIDENT then return false; endif;
  if o.update.valid then
    if o.update.entry = x then return true; endif;
  endif;
  if o.grant.valid then
    if o.grant.dest = w.window[x].dest then return true; endif;
  endif;
  return false;
end;

function free_entry_exists(w: state_t): boolean;
begin
  for x: entry_t do
    if w.window[x].state = FREE then return true; endif;
  endfor;
  return false;
end;

function first_free_entry(w: state_t): entry_t;
begin
  for x: entry_t do
    if w.window[x].state = FREE then return x; endif;
  endfor;
  error "no free entry";
end;

function far_granted_exists(o: state_t; w: state_t): boolean;
begin
  for x: entry_t do
    if !locked(o, w, x) then
      if w.window[x].chunk = GRANTED & !w.window[x].started then return true; endif;
    endif;
  endfor;
  return false;
end;

-- an entry that the victim choice may take: neither locked nor the entry to pass over, and
-- not moved if only unmoved entries are asked for
function victim_allowed(o: state_t; w: state_t; x: entry_t; skip: 0..WINDOW; unmoved_only: boolean): boolean;
begin
  if locked(o, w, x) | x = skip then return false; endif;
  if MUTANT = 11 then
    return !unmoved_only | w.window[x].moved;
  endif;
  return !unmoved_only | !w.window[x].moved;
end;

-- victim in the order of the insert rule: an entry without a grant, else the granted entry
-- with the latest start
function victim_in_order(o: state_t; w: state_t; skip: 0..WINDOW; unmoved_only: boolean): 0..WINDOW;
begin
  for x: entry_t do
    if victim_allowed(o, w, x, skip, unmoved_only) then
      if w.window[x].chunk = WAITING then return x; endif;
    endif;
  endfor;
  if !RTL_VICTIMS then
    for x: entry_t do
      if victim_allowed(o, w, x, skip, unmoved_only) then
        if w.window[x].chunk != GRANTED then return x; endif;
      endif;
    endfor;
  endif;
  for x: entry_t do
    if victim_allowed(o, w, x, skip, unmoved_only) then
      if w.window[x].chunk = GRANTED & !w.window[x].started then return x; endif;
    endif;
  endfor;
  if !RTL_VICTIMS then
    for x: entry_t do
      if victim_allowed(o, w, x, skip, unmoved_only) then return x; endif;
    endfor;
  endif;
  return WINDOW;
end;

-- victim for an insert. The design chooses it a cycle before the write, so while the park room
-- flag was clear in that cycle, the entry written then is passed over and an entry that has not
-- moved since its insert is taken first.
function insert_victim(o: state_t; w: state_t; room_clear: boolean): 0..WINDOW;
var x: 0..WINDOW;
begin
  if !room_clear then
    return victim_in_order(o, w, WINDOW, false);
  endif;
  x := victim_in_order(o, w, o.written_entry, true);
  if x != WINDOW then return x; endif;
  return victim_in_order(o, w, o.written_entry, false);
end;

-- victim for a refill: only a granted entry whose start has not passed
function refill_victim(o: state_t; w: state_t): 0..WINDOW;
begin
  for x: entry_t do
    if !locked(o, w, x) then
      if w.window[x].chunk = GRANTED & !w.window[x].started then return x; endif;
    endif;
  endfor;
  return WINDOW;
end;

procedure write_head(var w: state_t; d: dest_t; r: head_record_t);
begin
  w.head[d] := r;
  w.head_word_written[word(d)] := true;
end;

-- the progress goes to the store through a park entry, or not at all when the store holds it
procedure park(var w: state_t; x: entry_t; progress: boolean);
var r: head_record_t;
begin
  r.head := w.window[x].slot;
  r.chunk := w.window[x].chunk;
  if r.chunk = GRANTED then
    r.started := w.window[x].started;
  else
    undefine r.started;
  endif;
  write_head(w, w.window[x].dest, r);
  if progress then
    w.descriptor[w.window[x].slot].progress := w.window[x].index;
  elsif w.descriptor[w.window[x].slot].progress != w.window[x].index then
    error "victim parked no word but the store lacks its progress";
  endif;
  clear_entry(w.window[x]);
end;

-- a queue that waits for its grant stays parked and comes back with the grant, and one granted
-- with a start that has not passed stays parked until the sweep finds it due
procedure evict(var w: state_t; x: entry_t; progress: boolean);
begin
  if w.window[x].chunk = GRANTED then
    if w.window[x].started then
      w.pending[w.window[x].dest] := true;
    endif;
  elsif w.window[x].chunk != WAITING then
    w.pending[w.window[x].dest] := true;
  endif;
  park(w, x, progress);
end;

function message_size(large: boolean): count_t;
begin
  if large then return 2; endif;
  return 1;
end;

-- read-ahead

procedure ahead_clear(var w: state_t);
begin
  undefine w.ahead_entry;
  undefine w.ahead_slot;
  undefine w.ahead_stage;
  undefine w.ahead_stale;
  w.ahead := IDLE;
end;

-- a write, service or reservation of the entry, or a write of nmin, drops the read-ahead: at once
-- while it asks or holds, and at S4 while it reads
procedure ahead_drop(var w: state_t);
begin
  if w.ahead = READING then
    if MUTANT != 17 then
      w.ahead_stale := true;
    endif;
  elsif w.ahead != IDLE then
    ahead_clear(w);
  endif;
end;

procedure ahead_touch(var w: state_t; x: entry_t);
begin
  if w.ahead != IDLE then
    if w.ahead_entry = x then ahead_drop(w); endif;
  endif;
end;

-- a done entry does not leave while its next message is read or held
function ahead_keeps(w: state_t; x: entry_t): boolean;
begin
  if w.ahead = HELD then return w.ahead_entry = x; endif;
  if w.ahead = READING then
    if !w.ahead_stale then return w.ahead_entry = x; endif;
  endif;
  return false;
end;

function ahead_holds(w: state_t; x: entry_t): boolean;
begin
  if w.ahead = HELD then return w.ahead_entry = x; endif;
  return false;
end;

function plain_done(w: state_t; x: entry_t): boolean;
begin
  if w.window[x].state != RESIDENT then return false; endif;
  if w.window[x].large then return false; endif;
  return w.window[x].index = message_size(false);
end;

-- the held message goes into the entry in place, which keeps its destination, and its link is
-- read ahead in turn; the finished slot is released in a later cycle
procedure hand_in(var w: state_t; x: entry_t);
begin
  w.finished := w.window[x].slot;
  w.window[x].slot := w.ahead_slot;
  w.window[x].index := 0;
  w.window[x].moved := false;
  w.ahead_slot := w.descriptor[w.ahead_slot].link;
  w.ahead := ASKING;
end;

-- transmit port checks

procedure port_transfer(var w: state_t; p: decision_t);
begin
  if p.kind = REPLAY then
    if !w.tracker.owned then error "replay without a slot"; endif;
    if w.tracker.owner != p.dest then error "replay for another destination"; endif;
    return;
  endif;
  if p.msg != w.sent_messages[p.dest] | p.index != w.sent_index[p.dest] then
    error "packet sent out of order, twice or after a loss";
  endif;
  if p.kind = SPEC then
    w.tracker.recorded[p.index] := true;
  endif;
  if p.last then
    w.sent_messages[p.dest] := w.sent_messages[p.dest] + 1;
    w.sent_index[p.dest] := 0;
  else
    w.sent_index[p.dest] := w.sent_index[p.dest] + 1;
  endif;
end;

-- one clock cycle. o holds the registers as they were at the clock edge and s takes the next values.

procedure cycle(arrival_choice: 0..DESTS+1; response_choice: 0..2*DESTS+2*TAGS; environment_choice: 0..DESTS+1;
                drain_choice: 0..1; other_choice: 0..1; nmin_choice: 0..1);
var
  o: state_t;
  d: dest_t;
  x: 0..WINDOW;
  k: 0..TAGS;
  decision: decision_t;
  done: boolean;
  nothing_left: boolean;
  written: boolean;
  r: head_record_t;
  new_slot: 0..SLOTS;
  refill: 0..DESTS;
  room_clear: boolean;
  pick_hold: boolean;
  leave_hold: boolean;
  presented: boolean;
  hand_in_ok: boolean;
  handed: 0..WINDOW;
begin
  o := s;
  s.written_entry := WINDOW;
  presented := false;

  -- a hand-in uses the insert bus, so it waits for a cycle in which S4 writes no entry, for the
  -- finished slot register and for nmin to stand
  hand_in_ok := READ_AHEAD & !o.op4.valid & o.finished = SLOTS & nmin_choice = 0;
  handed := WINDOW;

  -- while the park room flag is clear no entry is picked or leaves
  room_clear := !park_room(o);
  pick_hold := room_clear & MUTANT != 8 & MUTANT != 12;
  leave_hold := room_clear & MUTANT != 8 & MUTANT != 13;

  -- the store takes one park a cycle, so a park of another window holds this window's leaves
  if other_choice = 1 then
    leave_hold := true;
  endif;
  for v: word_t do
    s.head_word_written[v] := false;
  endfor;
  s.completion.valid := false;
  undefine s.completion;
  s.completion.valid := false;

  -- port

  if o.output.valid & environment_choice != 1 then
    port_transfer(s, o.output);
    clear_decision(s.output);
  endif;

  -- arbiter, replays first

  if !s.output.valid then
    if s.tracker.owned then
      if s.tracker.replay = REPLAYING then
        k := TAGS;
        for j: tag_t do
          if k = TAGS & j >= s.tracker.replay_next & s.tracker.replay_set[j] then k := j; endif;
        endfor;
        if k = TAGS then
          s.tracker.replay := DONE;
          undefine s.tracker.replay_next;
        else
          if !s.tracker.recorded[k] then
            error "replay read a decision that was not yet written";
          endif;
          s.output.valid := true;
          s.output.dest := s.tracker.owner;
          s.output.index := k;
          s.output.kind := REPLAY;
          s.output.last := false;
          s.tracker.replay_next := k + 1;
        endif;
      endif;
    endif;
  endif;
  if !s.output.valid & s.candidate.valid then
    s.output := s.candidate;
    clear_decision(s.candidate);
  endif;

  -- completion commit, with the written test in the cycle that writes the active flag

  if o.completion.valid then
    d := o.completion.dest;
    if MUTANT = 1 then
      written := o.completion.written;
    else
      written := o.descriptor[o.completion.next].written;
    endif;
    undefine s.descriptor[o.completion.slot];
    s.descriptor[o.completion.slot].free := true;
    s.descriptor[o.completion.slot].written := false;
    r.head := o.completion.next;
    r.chunk := NONE;
    undefine r.started;
    write_head(s, d, r);
    if written then
      s.pending[d] := true;
    else
      s.active[d] := false;
    endif;
  endif;

  -- the finished slot of a hand-in is released in a cycle in which no leave releases one

  if o.finished != SLOTS & !o.completion.valid then
    undefine s.descriptor[o.finished];
    s.descriptor[o.finished].free := true;
    s.descriptor[o.finished].written := false;
    s.finished := SLOTS;
  endif;

  -- arrival event

  if o.arrival.valid then
    if !o.active[o.arrival.dest] then
      s.active[o.arrival.dest] := true;
      s.pending[o.arrival.dest] := true;
    endif;
  endif;
  clear_decision(decision);
  undefine s.arrival;
  s.arrival.valid := false;

  -- class select, round robin

  x := WINDOW;
  for j: 0..WINDOW-1 do
    if x = WINDOW & !s.candidate.valid & !pick_hold then
      alias e: s.window[(o.pointer + j) % WINDOW] do
      if e.state = RESIDENT then
        if !e.large then
          if e.index < message_size(false) | !READ_AHEAD then x := (o.pointer + j) % WINDOW; endif;
        elsif e.chunk = SPECULATING then
          if e.index < TAGS & s.tracker.owned then
            if s.tracker.owner = e.dest & !s.tracker.stopped then x := (o.pointer + j) % WINDOW; endif;
          endif;
        elsif e.chunk = GRANTED & e.started then
          if s.tracker.owned then
            if s.tracker.owner != e.dest | s.tracker.replay = DONE then x := (o.pointer + j) % WINDOW; endif;
          else
            x := (o.pointer + j) % WINDOW;
          endif;
        endif;
      endif;
      endalias;
    endif;
  endfor;

  if x != WINDOW then
    alias e: s.window[x] do
    s.pointer := (x + 1) % WINDOW;
    if e.index < message_size(e.large) then
      decision.valid := true;
      decision.dest := e.dest;
      decision.msg := s.descriptor[e.slot].msg;
      decision.index := e.index;
      decision.kind := (e.chunk = SPECULATING) ? SPEC : PLAIN;
      decision.last := e.index + 1 = message_size(e.large);
      s.candidate := decision;
      if e.chunk = SPECULATING then
        s.tracker.issued := s.tracker.issued + 1;
      endif;
      e.index := e.index + 1;
      e.moved := MUTANT != 9;
      done := e.index = message_size(e.large) & e.chunk != SPECULATING;
    else
      done := true;
    endif;

    -- a plain message hands in the held one at its last pick, or stays done and leaves later
    if done & !e.large & READ_AHEAD then
      done := false;
      if ahead_holds(s, x) & hand_in_ok then
        handed := x;
      endif;
    endif;

    if done then
      if e.chunk = GRANTED then
        if s.tracker.owned then
          if s.tracker.owner = e.dest then
            undefine s.tracker;
            s.tracker.owned := false;
          endif;
        endif;
        s.start_passed[e.dest] := false;
        s.granted[e.dest] := false;
      endif;
      s.completion.valid := true;
      s.completion.dest := e.dest;
      s.completion.slot := e.slot;
      s.completion.next := s.descriptor[e.slot].link;
      s.completion.written := o.descriptor[s.descriptor[e.slot].link].written;
      clear_entry(e);
    endif;
    endalias;
  endif;
  if handed != WINDOW then
    hand_in(s, handed);
  endif;

  -- a plain entry done since the cycle before hands in the held message in any later cycle, or
  -- leaves once no read-ahead keeps it

  for y: entry_t do
    if READ_AHEAD & plain_done(o, y) & plain_done(s, y) then
      if handed = WINDOW & ahead_holds(s, y) & hand_in_ok then
        handed := y;
        hand_in(s, y);
      elsif !ahead_keeps(o, y) & !s.completion.valid & !leave_hold then
        s.completion.valid := true;
        s.completion.dest := s.window[y].dest;
        s.completion.slot := s.window[y].slot;
        s.completion.next := s.descriptor[s.window[y].slot].link;
        s.completion.written := o.descriptor[s.descriptor[s.window[y].slot].link].written;
        clear_entry(s.window[y]);
        ahead_touch(s, y);
      endif;
    endif;
  endfor;

  -- park a queue that has nothing to send before its grant. The store takes one park a cycle,
  -- a grant's victim first

  x := WINDOW;
  for y: entry_t do
    if x = WINDOW & !locked(o, s, y) & !leave_hold & !(o.op4.valid & victim_rule(o.op4)) then
      alias e: s.window[y] do
      if e.large & (e.chunk = SPECULATING | e.chunk = WAITING) then
        nothing_left := e.chunk = WAITING | e.index = TAGS;
        if s.tracker.owned then
          if s.tracker.owner = e.dest & s.tracker.stopped then nothing_left := true; endif;
        endif;
        if nothing_left then x := y; endif;
      endif;
      endalias;
    endif;
  endfor;
  if x != WINDOW then
    park(s, x, true);
    presented := true;
  endif;

  -- grant update of a resident queue, cycle 2

  if o.update.valid then
    alias e: s.window[o.update.entry] do
    if e.state != RESIDENT then
      error "grant update lost its entry";
    elsif e.dest != o.update.dest then
      error "grant update lost its entry";
    endif;
    e.chunk := GRANTED;
    e.started := s.start_passed[e.dest];
    s.grant_waiting[e.dest] := false;
    endalias;
  endif;
  undefine s.update;
  s.update.valid := false;

  -- insert or refill write, cycle 5: residency and victim against the window as written

  if o.op4.valid then
    d := o.op4.dest;
    if is_resident(s, d) then
      error "destination resident in two entries";
    endif;
    if o.op4.reserved then
      x := o.op4.entry;
      if s.window[x].state != RESERVED then error "reserved entry taken"; endif;
    elsif MUTANT = 5 & !isundefined(o.op4.entry) then
      x := o.op4.entry;
      if s.window[x].state = RESIDENT then
        if s.window[x].dest = o.op4.victim then
          presented := s.window[x].moved;
          evict(s, x, presented);
        else
          clear_entry(s.window[x]);
        endif;
      endif;
    elsif free_entry_exists(s) then
      x := first_free_entry(s);
    elsif victim_rule(o.op4) then
      x := insert_victim(o, s, o.victim_clear);
    elsif o.op4.reinsert then
      x := WINDOW;
    else
      x := refill_victim(o, s);
      if o.op4.fetched.chunk = GRANTED & !o.op4.granted & !s.start_passed[d] then
        x := WINDOW;
      endif;

      -- the refill's victim leaves its window and parks its word, so it waits for the room
      -- flag and for the park port
      if leave_hold | presented then
        x := WINDOW;
      endif;
    endif;

    if x = WINDOW then
      s.pending[d] := true;
      if o.op4.insert | o.op4.granted | o.op4.reinsert then
        for y: entry_t do
          if !grant_locked(o, s, y) & !(o.victim_clear & y = o.written_entry)
             & !(o.op4.reinsert & s.window[y].state = RESERVED) then
            if o.op4.reinsert then
              error "due queue kept out of a full window";
            endif;
            error "insert found no victim";
          endif;
        endfor;

        -- every entry takes a grant update, was written in the cycle of the choice or, for a
        -- reinsert, is reserved by a refill, which only a larger window can show
        s.grant_waiting[d] := false;
        undefine s.due_age[d];
      endif;

      -- a grant's record is parked with its start unless the start has passed, and the sweep has
      -- marked a reinserted one as started
      if o.op4.insert | o.op4.granted | o.op4.reinsert then
        r := o.op4.fetched;
        r.chunk := GRANTED;
        r.started := o.op4.reinsert | s.start_passed[d];
        write_head(s, d, r);
        s.pending[d] := r.started;
      endif;
    else
      if MUTANT != 16 then
        ahead_touch(s, x);
      endif;
      if s.window[x].state = RESIDENT then
        if victim_rule(o.op4) then
          presented := s.window[x].moved;
        else
          presented := true;
        endif;
        evict(s, x, presented);
      endif;
      if room_clear then
        s.written_entry := x;
      endif;
      alias e: s.window[x] do
      e.state := RESIDENT;
      e.dest := d;
      e.moved := MUTANT = 10;
      e.slot := o.op4.fetched.head;
      e.large := o.op4.large;
      e.index := o.op4.progress;
      e.chunk := o.op4.fetched.chunk;
      e.started := false;
      if o.op4.insert | o.op4.granted then
        e.chunk := GRANTED;
        s.grant_waiting[d] := false;
      endif;
      if e.chunk = GRANTED then
        e.started := s.start_passed[d];
      endif;

      -- a plain message that a refill writes in place starts a read-ahead when none runs
      if READ_AHEAD & o.ahead = IDLE & !o.op4.insert & !o.op4.granted & !o.op4.reinsert then
        if !e.large & e.index = 0 then
          s.ahead := ASKING;
          s.ahead_entry := x;
          s.ahead_slot := s.descriptor[e.slot].link;
        endif;
      endif;

      -- the reservation unit starts a chunk
      if e.chunk = NONE & e.large then
        s.reserved[d] := true;
        if !s.tracker.owned then
          undefine s.tracker;
          s.tracker.owned := true;
          s.tracker.owner := d;
          s.tracker.issued := 0;
          s.tracker.stopped := false;
          s.tracker.replay := NOT_STARTED;
          for j: tag_t do
            s.tracker.recorded[j] := false;
            s.tracker.acked[j] := false;
            s.tracker.responded[j] := false;
          endfor;
          e.chunk := SPECULATING;
        else
          e.chunk := WAITING;
        endif;
      endif;
      endalias;
    endif;
  endif;

  -- an insert that found the window full claims the first entry that frees, oldest first

  if MUTANT != 7 & MUTANT != 5 then
    if o.op3.valid & free_entry_exists(s) then
      if o.op3.insert & !o.op3.reserved then
        o.op3.reserved := true;
        o.op3.entry := first_free_entry(s);
        s.window[o.op3.entry].state := RESERVED;
      endif;
    endif;
    if o.op2.valid & free_entry_exists(s) then
      if o.op2.insert & !o.op2.reserved then
        o.op2.reserved := true;
        o.op2.entry := first_free_entry(s);
        s.window[o.op2.entry].state := RESERVED;
      endif;
    endif;
    if o.op1.valid & free_entry_exists(s) then
      if o.op1.insert & !o.op1.reserved then
        o.op1.reserved := true;
        o.op1.entry := first_free_entry(s);
        s.window[o.op1.entry].state := RESERVED;
      endif;
    endif;
  endif;

  -- insert and refill pipeline

  s.op4 := o.op3;
  if o.op3.valid then
    s.op4.large := o.descriptor[o.op3.fetched.head].large;
    s.op4.progress := o.descriptor[o.op3.fetched.head].progress;
  endif;
  s.op3 := o.op2;
  s.op2 := o.op1;
  if o.op1.valid then
    s.op2.fetched := o.head[o.op1.dest];
  endif;
  clear_operation(s.op1);
  if OTHER_PARKS then
    s.grant_slot[4] := o.grant_slot[3];
    s.grant_slot[3] := o.grant_slot[2];
    s.grant_slot[2] := o.grant_slot[1];
    s.grant_slot[1] := false;
  endif;

  -- accepted grant, cycle 1: update, merge into an operation in flight, or insert

  if o.grant.valid then
    d := o.grant.dest;
    s.start_passed[d] := !o.grant.far;
    s.grant_slot[1] := OTHER_PARKS;
    if is_resident(s, d) then
      s.update.valid := true;
      s.update.dest := d;
      s.update.entry := resident_entry(s, d);
    elsif in_operation(s, d) & MUTANT != 4 then
      if s.op2.valid then if s.op2.dest = d then s.op2.granted := true; endif; endif;
      if s.op3.valid then if s.op3.dest = d then s.op3.granted := true; endif; endif;
      if s.op4.valid then if s.op4.dest = d then s.op4.granted := true; endif; endif;
    else
      s.op1.valid := true;
      s.op1.insert := true;
      s.op1.granted := true;
      s.op1.reinsert := false;
      s.op1.dest := d;
      s.op1.reserved := false;
      if free_entry_exists(s) then
        s.op1.reserved := true;
        s.op1.entry := first_free_entry(s);
        s.window[s.op1.entry].state := RESERVED;
      elsif MUTANT = 5 then
        x := insert_victim(o, o, false);
        if x != WINDOW then
          s.op1.entry := x;
          s.op1.victim := o.window[x].dest;
        endif;
      endif;
      s.pending[d] := false;
    endif;
  endif;
  undefine s.grant;
  s.grant.valid := false;

  -- reinsert of a due queue, which stands in for the sweep, else a refill, when the grant path
  -- leaves the head bank read port free. A reinsert reserves no entry at issue.

  if !s.op1.valid then
    refill := DESTS;
    for j: dest_t do
      if refill = DESTS & due(s, j) then refill := j; endif;
    endfor;
    if refill != DESTS then
      s.op1.valid := true;
      s.op1.insert := false;
      s.op1.granted := false;
      s.op1.reinsert := true;
      s.op1.dest := refill;
      s.op1.reserved := false;
    endif;
  endif;
  if !s.op1.valid then
    refill := DESTS;
    for j: dest_t do
      if refill = DESTS & s.pending[j] & !in_operation(s, j) & !is_resident(s, j) then
        if free_entry_exists(s) | far_granted_exists(o, s) then refill := j; endif;
      endif;
    endfor;
    if refill != DESTS then
      s.op1.valid := true;
      s.op1.insert := false;
      s.op1.granted := false;
      s.op1.reinsert := false;
      s.op1.dest := refill;
      s.op1.reserved := false;
      if free_entry_exists(s) then
        s.op1.reserved := true;
        s.op1.entry := first_free_entry(s);
        s.window[s.op1.entry].state := RESERVED;
      endif;
      s.pending[refill] := false;
    endif;
  endif;

  -- read-ahead: a write of nmin drops it, a read goes on to S4 and holds its message unless it
  -- went stale, and an asking one issues at S0 while its entry is plain, once its next slot is
  -- written, the written map's query port is free of a leave's test and S0 is free

  if READ_AHEAD then
    if nmin_choice = 1 then
      ahead_drop(s);
    endif;
    if o.ahead = READING then
      if o.ahead_stage = 4 then
        if s.ahead_stale then
          ahead_clear(s);
        else
          s.ahead := HELD;
          undefine s.ahead_stage;
          undefine s.ahead_stale;
        endif;
      else
        s.ahead_stage := o.ahead_stage + 1;
      endif;
    elsif o.ahead = ASKING & s.ahead = ASKING then
      if o.window[o.ahead_entry].state != RESIDENT then
        error "read-ahead of an entry that is not resident";
      elsif o.window[o.ahead_entry].large then
        error "read-ahead of an entry that is not plain";
      elsif plain_done(o, o.ahead_entry) then
        ahead_clear(s);
      elsif !o.completion.valid & !s.op1.valid then
        if o.descriptor[s.ahead_slot].written then
          s.ahead := READING;
          s.ahead_stage := 1;
          s.ahead_stale := false;
        endif;
      endif;
    endif;
  endif;

  -- speculation tracker: the replay set is fixed at the start time, once no speculative
  -- decision of the slot is still between the window and the port

  if s.tracker.owned then
    d := s.tracker.owner;
    if s.tracker.replay = NOT_STARTED & is_resident(s, d) then
      alias e: s.window[resident_entry(s, d)] do
      if e.chunk = GRANTED & e.started then
        done := true;
        for j: tag_t do
          if j < s.tracker.issued & !s.tracker.recorded[j] & MUTANT != 3 then done := false; endif;
        endfor;
        if done then
          s.tracker.replay := REPLAYING;
          s.tracker.replay_next := 0;
          for j: tag_t do
            s.tracker.replay_set[j] := j < s.tracker.issued & !s.tracker.acked[j];
          endfor;
        endif;
      endif;
      endalias;
    endif;
  endif;

  -- descriptor intake: tail bank read, then write with forwarding on the word address; the
  -- last arrival choice holds the second stage and the first, as the store's pending writes
  -- or the dispatch side's room for arrivals can

  if arrival_choice != DESTS + 1 then
    if o.intake2.valid then
      d := o.intake2.dest;
      alias t: s.descriptor[o.intake2.tail] do
      t.written := true;
      t.link := o.intake2.slot;
      t.large := o.intake2.large;
      t.progress := 0;
      t.dest := d;
      t.msg := o.intake2.msg;
      endalias;
      s.tail[d] := o.intake2.slot;
      s.arrival.valid := true;
      s.arrival.dest := d;
    endif;

    s.intake2 := o.intake1;
    if o.intake1.valid then
      d := o.intake1.dest;
      s.intake2.tail := o.tail[d];
      if o.intake2.valid then
        if word(o.intake2.dest) = word(d) then
          if o.intake2.dest = d then
            s.intake2.tail := o.intake2.slot;
          elsif MUTANT = 2 then
            error "tail bank word read and written in one cycle";
          endif;
        endif;
      endif;
    endif;

    undefine s.intake1;
    s.intake1.valid := false;
  endif;
  if arrival_choice != 0 & arrival_choice != DESTS + 1 then
    d := arrival_choice - 1;
    new_slot := SLOTS;
    for j: slot_t do
      if new_slot = SLOTS & o.descriptor[j].free then new_slot := j; endif;
    endfor;
    s.descriptor[new_slot].free := false;
    s.descriptor[new_slot].written := false;
    s.intake1.valid := true;
    s.intake1.dest := d;
    s.intake1.large := d != 0;
    s.intake1.slot := new_slot;
    s.intake1.msg := s.enqueued[d];
    s.enqueued[d] := s.enqueued[d] + 1;
    s.arrivals := s.arrivals + 1;
  endif;

  -- responses from the control receiver

  if response_choice > 2*TAGS then
    d := (response_choice - 2*TAGS - 1) % DESTS;
    s.grant.valid := true;
    s.grant.dest := d;
    s.grant.far := response_choice - 2*TAGS - 1 >= DESTS;
    s.reserved[d] := false;
    s.granted[d] := true;
    s.grant_waiting[d] := true;
    s.grant_age[d] := 0;
  elsif response_choice != 0 & s.tracker.owned then
    k := (response_choice - 1) % TAGS;
    s.tracker.responded[k] := true;
    if s.tracker.replay = NOT_STARTED then
      if response_choice - 1 < TAGS then
        s.tracker.acked[k] := true;
      else
        s.tracker.stopped := true;
      endif;
    endif;
  endif;

  -- time: a far start passes, and started flags follow one cycle later

  if environment_choice >= 2 then
    s.start_passed[environment_choice - 2] := true;
  endif;
  for y: entry_t do
    if s.window[y].state = RESIDENT then
      if s.window[y].chunk = GRANTED & o.start_passed[s.window[y].dest] then
        s.window[y].started := true;
      endif;
    endif;
  endfor;

  -- park entries
  -- a park presented now is staged in the next cycle and takes an entry at the end of it, and at
  -- most one entry drains a cycle. Two parks of one slot are counted apart, although the design
  -- cancels the older one.

  if OUTSIDE_READS then
    s.park_held := o.park_held - drain_choice;
  elsif o.park_held != 0 & !o.op3.valid then
    s.park_held := o.park_held - 1;
  endif;
  if o.park_staged then
    s.park_held := s.park_held + 1;
  endif;
  s.park_staged := presented | other_choice = 1;
  if !room_clear then
    s.other_victims := 0;
  elsif other_choice = 1 then
    s.other_victims := o.other_victims + 1;
  endif;

  -- the flag and the entry written now matter only to the victim of a grant in the next cycle
  s.victim_clear := room_clear & s.op4.valid & victim_rule(s.op4);
  if !s.victim_clear then
    s.written_entry := WINDOW;
  endif;

  -- a due queue is written into the window within DUE_BOUND cycles

  if DUE_BOUND > 0 then
    for j: dest_t do
      if is_resident(s, j) then
        undefine s.due_age[j];
      elsif !isundefined(s.due_age[j]) then
        if s.due_age[j] >= DUE_BOUND - 1 then
          error "due queue not reinserted within its bound";
        endif;
        s.due_age[j] := s.due_age[j] + 1;
      elsif due(s, j) then
        s.due_age[j] := 0;
      endif;
    endfor;
  endif;

  -- six-cycle grant bound

  for j: dest_t do
    if s.grant_waiting[j] & !(s.grant.valid & s.grant.dest = j) then
      if s.grant_age[j] >= GRANT_BOUND - 1 then
        error "grant not selectable within six cycles";
      endif;
      s.grant_age[j] := s.grant_age[j] + 1;
    endif;
    if !s.grant_waiting[j] then
      undefine s.grant_age[j];
    endif;
  endfor;
end;

function choice_allowed(a: 0..DESTS+1; r: 0..2*DESTS+2*TAGS; v: 0..DESTS+1; b: 0..1; c: 0..1; n: 0..1): boolean;
var free_slot: boolean;
var k: tag_t;
begin
  if b = 1 & s.park_held = 0 then return false; endif;
  if n = 1 & s.ahead = IDLE then return false; endif;

  -- another window parks a leave only while the flag is set and no grant is at S4, and a grant
  -- victim only when S4 holds no operation of this window and its slot was free at S0
  if c = 1 then
    if park_room(s) then
      if s.op4.valid & victim_rule(s.op4) then return false; endif;
    else
      if s.op4.valid | s.grant_slot[4] | s.other_victims = OTHER_VICTIMS then return false; endif;
      if s.ahead = READING then
        if s.ahead_stage = 4 then return false; endif;
      endif;
    endif;
  endif;
  if r > 2*TAGS then
    if !s.reserved[(r - 2*TAGS - 1) % DESTS] then return false; endif;
  elsif r != 0 then
    k := (r - 1) % TAGS;
    if !s.tracker.owned then return false; endif;
    if !s.tracker.recorded[k] | s.tracker.responded[k] then return false; endif;
  endif;
  if v >= 2 then
    if !s.granted[v - 2] | s.start_passed[v - 2] then return false; endif;
    if s.grant.valid then
      if s.grant.dest = v - 2 then return false; endif;
    endif;
  endif;
  if a = DESTS + 1 then
    if !s.intake2.valid then return false; endif;
  elsif a != 0 then
    if s.arrivals = MAX_ARRIVALS then return false; endif;
    free_slot := false;
    for j: slot_t do
      if s.descriptor[j].free then free_slot := true; endif;
    endfor;
    if !free_slot then return false; endif;
  endif;
  return true;
end;

function idle(): boolean;
begin
  if s.intake1.valid | s.intake2.valid | s.arrival.valid | s.completion.valid then return false; endif;
  if s.grant.valid | s.update.valid | s.op1.valid | s.op2.valid | s.op3.valid | s.op4.valid then return false; endif;
  if s.candidate.valid | s.output.valid then return false; endif;
  if s.ahead != IDLE | s.finished != SLOTS then return false; endif;
  for d: dest_t do
    if s.sent_messages[d] != s.enqueued[d] then return false; endif;
  endfor;
  return true;
end;

startstate
begin
  undefine s;
  for j: slot_t do
    s.descriptor[j].free := j >= DESTS;
    s.descriptor[j].written := false;
  endfor;
  for d: dest_t do
    s.tail[d] := d;
    s.head[d].head := d;
    s.head[d].chunk := NONE;
    s.active[d] := false;
    s.pending[d] := false;
    s.start_passed[d] := false;
    s.reserved[d] := false;
    s.granted[d] := false;
    s.grant_waiting[d] := false;
    s.enqueued[d] := 0;
    s.sent_messages[d] := 0;
    s.sent_index[d] := 0;
  endfor;
  for y: entry_t do
    clear_entry(s.window[y]);
  endfor;
  s.pointer := 0;
  s.tracker.owned := false;
  s.intake1.valid := false;
  s.intake2.valid := false;
  s.arrival.valid := false;
  s.completion.valid := false;
  s.grant.valid := false;
  s.update.valid := false;
  clear_operation(s.op1);
  clear_operation(s.op2);
  clear_operation(s.op3);
  clear_operation(s.op4);
  clear_decision(s.candidate);
  clear_decision(s.output);
  s.arrivals := 0;
  for v: word_t do
    s.head_word_written[v] := false;
  endfor;
  s.finished_toggle := false;
  s.written_entry := WINDOW;
  s.victim_clear := false;
  s.park_held := 0;
  s.park_staged := false;
  s.other_victims := 0;
  s.ahead := IDLE;
  s.finished := SLOTS;
  for j: stage_t do
    s.grant_slot[j] := false;
  endfor;
end;

ruleset a: 0..DESTS+HOLD_CHOICES; r: 0..2*TAGS+GRANT_KINDS*DESTS; v: 0..1+START_CHOICES; b: 0..DRAIN_CHOICES;
        c: 0..OTHER_CHOICES; n: 0..NMIN_CHOICES do
  rule "cycle"
    choice_allowed(a, r, v, b, c, n)
  ==>
  begin
    cycle(a, r, v, b, c, n);
  end;
endruleset;

-- a finished run alternates between two states, so that the stuttering check reports only real deadlocks
rule "finished"
  idle()
==>
begin
  s.finished_toggle := !s.finished_toggle;
end;

-- ownership

invariant "destination in one entry"
  forall x: entry_t do forall y: entry_t do
    (x != y & s.window[x].state = RESIDENT & s.window[y].state = RESIDENT) -> s.window[x].dest != s.window[y].dest
  endforall endforall;

invariant "resident queue neither pending nor in an operation"
  forall d: dest_t do
    is_resident(s, d) -> (!s.pending[d] & !in_operation(s, d))
  endforall;

invariant "pending queue is active"
  forall d: dest_t do
    s.pending[d] -> s.active[d]
  endforall;

invariant "slot held by its queue"
  s.tracker.owned -> s.active[s.tracker.owner];

invariant "inactive queue holds no descriptor"
  forall d: dest_t do
    (!s.active[d] & !(s.arrival.valid & s.arrival.dest = d))
    -> forall j: slot_t do !(s.descriptor[j].written & s.descriptor[j].dest = d) endforall
  endforall;

-- park entries

invariant "park with no free park entry"
  !(s.park_staged & s.park_held = PARK_ENTRIES);

-- read-ahead

invariant "read-ahead holds a message of its entry's destination"
  s.ahead = HELD
  -> (s.window[s.ahead_entry].state = RESIDENT & s.descriptor[s.ahead_slot].written
      & s.descriptor[s.ahead_slot].dest = s.window[s.ahead_entry].dest);
