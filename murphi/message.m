-- message level model of the reservation protocol between two engines

const
  NMIN: 2;
  NMAX: 2;
  MAX_SIZE: 3;
  TOTAL: 4;
  GENERATIONS: 2;
  SPEC_DEPTH: 2;
  PLAIN_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  SCRIPT: 1;
  MAX_RESETS: 0;

  -- protocol choices, each set to the decided rule
  RECEIVE_BY_STREAM: true;
  RESERVE_RETRY: true;
  SLOT_REUSE_GUARD: true;

  -- deliberate faults for the mutant runs, 0 for none
  MUTANT: 0;

type
  node_t: 0..1;
  vc_t: 0..1;
  offset_t: 0..NMAX-1;
  count_t: 0..NMAX;
  generation_t: 0..GENERATIONS-1;
  chunk_number_t: 0..3;
  seq_t: 0..TOTAL-1;
  expected_t: 0..TOTAL;
  epoch_t: 0..1;
  message_t: 0..2;
  index_t: 0..MAX_SIZE;

  phase_t: enum {IDLE, SMALL, RESERVING, WAITING, GRANTED, REPLAYING, SENDING};
  kind_t: enum {RESERVE, GRANT, ACK, NACK};

  -- epoch and first are not sent; they name the chunk a flit belongs to
  flit_t: record
    kind: kind_t;
    chunk_number: chunk_number_t;
    generation: generation_t;
    offset: offset_t;
    epoch: epoch_t;
    first: seq_t;
  end;

  buffer_t: record
    full: boolean;
    flit: flit_t;
  end;

  packet_t: record
    seq: seq_t;
    replay: boolean;
    generation: generation_t;
    offset: offset_t;
    epoch: epoch_t;
  end;

  spec_net_t: record
    count: 0..SPEC_DEPTH;
    entry: array[0..SPEC_DEPTH-1] of packet_t;
  end;

  plain_net_t: record
    count: 0..PLAIN_DEPTH;
    entry: array[0..PLAIN_DEPTH-1] of packet_t;
  end;

  response_net_t: record
    count: 0..RESPONSE_DEPTH;
    entry: array[0..RESPONSE_DEPTH-1] of flit_t;
  end;

  sender_t: record
    message: message_t;
    next: index_t;
    phase: phase_t;
    chunk_base: index_t;
    chunk_size: count_t;
    chunk_number: chunk_number_t;
    has_slot: boolean;
    spec_sent: count_t;
    spec_stop: boolean;
    replay_next: count_t;
  end;

  slot_t: record
    owned: boolean;
    generation: generation_t;
    acked: array[offset_t] of boolean;
    nacked: array[offset_t] of boolean;
  end;

  receiver_t: record
    expected: expected_t;
    slot_seen: boolean;
    slot_generation: generation_t;
    slot_next: count_t;
  end;

var
  inbuf: array[node_t] of array[vc_t] of buffer_t;
  spec_net: array[node_t] of spec_net_t;
  plain_net: array[node_t] of plain_net_t;
  responses: array[node_t] of response_net_t;
  sender: array[node_t] of sender_t;
  slot: array[node_t] of slot_t;
  receiver: array[node_t] of receiver_t;
  epoch: array[node_t] of epoch_t;
  quiet: array[node_t] of boolean;
  resets: 0..MAX_RESETS;

-- message scripts. Script 1: node 0 sends 3 packets (chunks of 2 and 1) then a 1-packet message,
-- node 1 sends 2 packets. Script 2: each node sends one message of 2 packets.

function messages(e: node_t): message_t;
begin
  if SCRIPT = 1 & e = 0 then return 2; endif;
  return 1;
end;

function size(e: node_t; m: message_t): index_t;
begin
  if SCRIPT = 1 & e = 0 then
    if m = 0 then return 3; endif;
    return 1;
  endif;
  return 2;
end;

function base(e: node_t; m: message_t): seq_t;
begin
  if SCRIPT = 1 & e = 0 & m = 1 then return 3; endif;
  return 0;
end;

function total(e: node_t): expected_t;
begin
  if SCRIPT = 1 & e = 0 then return 4; endif;
  return 2;
end;

function peer(e: node_t): node_t;
begin
  return 1 - e;
end;

function grant_vc(): vc_t;
begin
  if MUTANT = 2 then return 0; endif;
  return 1;
end;

function chunk_first(e: node_t): seq_t;
begin
  return base(e, sender[e].message) + sender[e].chunk_base;
end;

procedure idle_sender(var s: sender_t);
begin
  undefine s.chunk_base;
  undefine s.chunk_size;
  undefine s.spec_sent;
  undefine s.spec_stop;
  undefine s.replay_next;
  s.has_slot := false;
  s.phase := IDLE;
end;

procedure free_slot(var s: slot_t);
begin
  s.owned := false;
  undefine s.acked;
  undefine s.nacked;
end;

-- network bags

procedure put_response(n: node_t; f: flit_t);
begin
  assert responses[n].count < RESPONSE_DEPTH "response network full";
  responses[n].entry[responses[n].count] := f;
  responses[n].count := responses[n].count + 1;
end;

procedure take_response(n: node_t; i: 0..RESPONSE_DEPTH-1);
begin
  for j: 0..RESPONSE_DEPTH-2 do
    if j >= i & j + 1 < responses[n].count then
      responses[n].entry[j] := responses[n].entry[j + 1];
    endif;
  endfor;
  responses[n].count := responses[n].count - 1;
  undefine responses[n].entry[responses[n].count];
end;

procedure take_spec(n: node_t; i: 0..SPEC_DEPTH-1);
begin
  for j: 0..SPEC_DEPTH-2 do
    if j >= i & j + 1 < spec_net[n].count then
      spec_net[n].entry[j] := spec_net[n].entry[j + 1];
    endif;
  endfor;
  spec_net[n].count := spec_net[n].count - 1;
  undefine spec_net[n].entry[spec_net[n].count];
end;

procedure put_plain(n: node_t; p: packet_t);
begin
  plain_net[n].entry[plain_net[n].count] := p;
  plain_net[n].count := plain_net[n].count + 1;
end;

procedure take_plain(n: node_t);
begin
  for j: 0..PLAIN_DEPTH-2 do
    if j + 1 < plain_net[n].count then
      plain_net[n].entry[j] := plain_net[n].entry[j + 1];
    endif;
  endfor;
  plain_net[n].count := plain_net[n].count - 1;
  undefine plain_net[n].entry[plain_net[n].count];
end;

procedure send_plain(e: node_t; seq: seq_t);
var p: packet_t;
begin
  undefine p;
  p.seq := seq;
  p.replay := false;
  p.epoch := epoch[e];
  put_plain(e, p);
end;

function response(kind: kind_t; p: packet_t): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := kind;
  f.generation := p.generation;
  f.offset := p.offset;
  f.epoch := p.epoch;
  f.first := p.seq - p.offset;
  return f;
end;

-- a flit or packet of this slot and generation is still somewhere

function generation_in_use(e: node_t; g: generation_t): boolean;
begin
  for i: 0..SPEC_DEPTH-1 do
    if i < spec_net[e].count then
      if spec_net[e].entry[i].generation = g then return true; endif;
    endif;
  endfor;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < responses[e].count then
      if responses[e].entry[i].generation = g then return true; endif;
    endif;
  endfor;
  if inbuf[e][1].full then
    if inbuf[e][1].flit.kind = ACK | inbuf[e][1].flit.kind = NACK then
      if inbuf[e][1].flit.generation = g then return true; endif;
    endif;
  endif;
  return false;
end;

-- anything from before the reset of e that can still reach e

function old_in_flight(e: node_t): boolean;
begin
  for v: vc_t do
    if inbuf[e][v].full then
      if inbuf[e][v].flit.kind != RESERVE & inbuf[e][v].flit.epoch != epoch[e] then return true; endif;
    endif;
    if inbuf[peer(e)][v].full then
      if inbuf[peer(e)][v].flit.kind = RESERVE & inbuf[peer(e)][v].flit.epoch != epoch[e] then return true; endif;
    endif;
  endfor;
  for i: 0..SPEC_DEPTH-1 do
    if i < spec_net[e].count then
      if spec_net[e].entry[i].epoch != epoch[e] then return true; endif;
    endif;
  endfor;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < responses[e].count then
      if responses[e].entry[i].epoch != epoch[e] then return true; endif;
    endif;
  endfor;
  return false;
end;

-- the reservation or grant of the waiting chunk still exists

function reservation_alive(e: node_t): boolean;
begin
  for n: node_t do
    for v: vc_t do
      if inbuf[n][v].full then
        if (inbuf[n][v].flit.kind = RESERVE | inbuf[n][v].flit.kind = GRANT)
           & inbuf[n][v].flit.epoch = epoch[e] & inbuf[n][v].flit.first = chunk_first(e) then
          if (inbuf[n][v].flit.kind = RESERVE & n = peer(e)) | (inbuf[n][v].flit.kind = GRANT & n = e) then
            return true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- responses at the sender

procedure respond(e: node_t; f: flit_t);
begin
  if quiet[e] then return; endif;
  alias s: sender[e] do
  alias t: slot[e] do

  if f.kind = GRANT then
    if s.phase = WAITING then
      if s.chunk_number = f.chunk_number then
        if f.epoch != epoch[e] | f.first != chunk_first(e) then
          error "grant applied to another chunk";
        endif;
        s.phase := GRANTED;
      endif;
    endif;
  elsif f.kind = ACK | f.kind = NACK then
    if s.has_slot & (s.phase = RESERVING | s.phase = WAITING | s.phase = GRANTED) then
      if f.generation = t.generation | MUTANT = 1 then
        if f.epoch != epoch[e] | f.first != chunk_first(e) then
          error "ack or nack applied to another chunk";
        endif;
        if f.offset >= s.spec_sent then
          error "response for a packet not sent";
        endif;
        if t.acked[f.offset] | t.nacked[f.offset] then
          error "second response for one packet";
        endif;
        if f.kind = ACK then
          t.acked[f.offset] := true;
        else
          t.nacked[f.offset] := true;
          s.spec_stop := true;
        endif;
      endif;
    endif;
  else
    error "reserve flit on the response channel";
  endif;

  endalias;
  endalias;
end;

-- receiving node

procedure deliver(s: node_t; p: packet_t);
begin
  if p.seq != receiver[s].expected then
    error "packet delivered out of order, twice or after a loss";
  endif;
  receiver[s].expected := receiver[s].expected + 1;
end;

procedure note_slot(s: node_t; p: packet_t);
begin
  receiver[s].slot_seen := true;
  receiver[s].slot_generation := p.generation;
  receiver[s].slot_next := p.offset + 1;
end;

-- the result is the response kind, ACK or NACK
function accept_spec(s: node_t; p: packet_t): kind_t;
begin
  if RECEIVE_BY_STREAM then
    if p.seq = receiver[s].expected then
      deliver(s, p);
      return ACK;
    elsif p.seq > receiver[s].expected then
      return NACK;
    endif;
    return ACK;
  endif;

  if !receiver[s].slot_seen | receiver[s].slot_generation != p.generation then
    if p.offset = 0 then
      deliver(s, p);
      note_slot(s, p);
      return ACK;
    endif;
    return NACK;
  endif;
  if p.offset = receiver[s].slot_next then
    deliver(s, p);
    note_slot(s, p);
    return ACK;
  elsif p.offset > receiver[s].slot_next then
    return NACK;
  endif;
  return ACK;
end;

procedure accept_plain(s: node_t; p: packet_t);
begin
  if RECEIVE_BY_STREAM then
    if p.replay & p.seq < receiver[s].expected then
      return;
    endif;
    deliver(s, p);
    return;
  endif;

  if p.replay then
    if receiver[s].slot_seen & receiver[s].slot_generation = p.generation & p.offset < receiver[s].slot_next then
      return;
    endif;
    deliver(s, p);
    note_slot(s, p);
    return;
  endif;
  deliver(s, p);
end;

startstate
begin
  undefine inbuf;
  undefine spec_net;
  undefine plain_net;
  undefine responses;
  undefine sender;
  undefine slot;
  undefine receiver;
  for n: node_t do
    for v: vc_t do
      inbuf[n][v].full := false;
    endfor;
    spec_net[n].count := 0;
    plain_net[n].count := 0;
    responses[n].count := 0;
    sender[n].message := 0;
    sender[n].next := 0;
    sender[n].chunk_number := 0;
    idle_sender(sender[n]);
    free_slot(slot[n]);
    slot[n].generation := 0;
    receiver[n].expected := 0;
    receiver[n].slot_seen := false;
    epoch[n] := 0;
    quiet[n] := false;
  endfor;
  resets := 0;
end;

ruleset e: node_t do

  -- start the head message

  rule "start small message"
    sender[e].phase = IDLE & sender[e].message < messages(e) & size(e, sender[e].message) < NMIN
  ==>
  begin
    sender[e].phase := SMALL;
  end;

  rule "start chunk with a speculation slot"
    sender[e].phase = IDLE & sender[e].message < messages(e) & size(e, sender[e].message) >= NMIN
    & !quiet[e] & !slot[e].owned
    & (!SLOT_REUSE_GUARD | !generation_in_use(e, slot[e].generation))
  ==>
  begin
    alias s: sender[e] do
    s.chunk_base := s.next;
    s.chunk_size := (size(e, s.message) - s.next > NMAX) ? NMAX : size(e, s.message) - s.next;
    s.phase := RESERVING;
    s.has_slot := true;
    s.spec_sent := 0;
    s.spec_stop := false;
    slot[e].owned := true;
    for k: offset_t do
      slot[e].acked[k] := false;
      slot[e].nacked[k] := false;
    endfor;
    endalias;
  end;

  -- no free slot or speculation disabled
  rule "start chunk without speculation"
    sender[e].phase = IDLE & sender[e].message < messages(e) & size(e, sender[e].message) >= NMIN
    & !quiet[e]
  ==>
  begin
    alias s: sender[e] do
    s.chunk_base := s.next;
    s.chunk_size := (size(e, s.message) - s.next > NMAX) ? NMAX : size(e, s.message) - s.next;
    s.phase := RESERVING;
    s.has_slot := false;
    s.spec_sent := 0;
    s.spec_stop := true;
    endalias;
  end;

  -- sender

  rule "send reservation"
    sender[e].phase = RESERVING & !inbuf[peer(e)][0].full
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := RESERVE;
    f.chunk_number := sender[e].chunk_number;
    f.epoch := epoch[e];
    f.first := chunk_first(e);
    inbuf[peer(e)][0].full := true;
    inbuf[peer(e)][0].flit := f;
    sender[e].phase := WAITING;
  end;

  rule "send speculative packet"
    (sender[e].phase = RESERVING | sender[e].phase = WAITING) & sender[e].has_slot
    & !sender[e].spec_stop & sender[e].spec_sent < sender[e].chunk_size
    & spec_net[e].count < SPEC_DEPTH
  ==>
  var p: packet_t;
  begin
    alias s: sender[e] do
    p.seq := chunk_first(e) + s.spec_sent;
    p.replay := false;
    p.generation := slot[e].generation;
    p.offset := s.spec_sent;
    p.epoch := epoch[e];
    spec_net[e].entry[spec_net[e].count] := p;
    spec_net[e].count := spec_net[e].count + 1;
    s.spec_sent := s.spec_sent + 1;
    endalias;
  end;

  -- the wait is free, so the start can pass at any point after the grant
  rule "start time passes"
    sender[e].phase = GRANTED
  ==>
  begin
    sender[e].phase := REPLAYING;
    sender[e].replay_next := 0;
  end;

  ruleset k: offset_t do
    rule "replay unacknowledged packet"
      sender[e].phase = REPLAYING & k >= sender[e].replay_next & k < sender[e].spec_sent
      & !slot[e].acked[k] & plain_net[e].count < PLAIN_DEPTH
      & !(exists j: offset_t do j >= sender[e].replay_next & j < k & j < sender[e].spec_sent & !slot[e].acked[j] endexists)
    ==>
    var p: packet_t;
    begin
      p.seq := chunk_first(e) + k;
      p.replay := true;
      p.generation := slot[e].generation;
      p.offset := k;
      p.epoch := epoch[e];
      if MUTANT = 4 then
        undefine p.generation;
        undefine p.offset;
        p.replay := false;
      endif;
      put_plain(e, p);
      sender[e].replay_next := k + 1;
    end;
  endruleset;

  rule "replay done"
    sender[e].phase = REPLAYING
    & !(exists j: offset_t do j >= sender[e].replay_next & j < sender[e].spec_sent & !slot[e].acked[j] endexists)
  ==>
  begin
    sender[e].phase := SENDING;
    sender[e].next := sender[e].chunk_base + sender[e].spec_sent;
  end;

  rule "send rest of chunk"
    sender[e].phase = SENDING & sender[e].next < sender[e].chunk_base + sender[e].chunk_size
    & plain_net[e].count < PLAIN_DEPTH
  ==>
  begin
    send_plain(e, base(e, sender[e].message) + sender[e].next);
    sender[e].next := sender[e].next + 1;
  end;

  rule "chunk done"
    sender[e].phase = SENDING & sender[e].next = sender[e].chunk_base + sender[e].chunk_size
  ==>
  begin
    alias s: sender[e] do
    if s.has_slot then
      free_slot(slot[e]);
      slot[e].generation := (slot[e].generation + 1) % GENERATIONS;
    endif;
    s.chunk_number := (s.chunk_number + 1) % 4;
    if s.next = size(e, s.message) then
      s.message := s.message + 1;
      s.next := 0;
    endif;
    idle_sender(s);
    endalias;
  end;

  rule "send small message packet"
    sender[e].phase = SMALL & sender[e].next < size(e, sender[e].message)
    & plain_net[e].count < PLAIN_DEPTH
  ==>
  begin
    send_plain(e, base(e, sender[e].message) + sender[e].next);
    sender[e].next := sender[e].next + 1;
  end;

  rule "small message done"
    sender[e].phase = SMALL & sender[e].next = size(e, sender[e].message)
  ==>
  begin
    sender[e].message := sender[e].message + 1;
    sender[e].next := 0;
    idle_sender(sender[e]);
  end;

  -- a reservation lost by a reset of the peer is sent again once neither it nor its grant exists
  rule "reservation timeout"
    RESERVE_RETRY & sender[e].phase = WAITING & !reservation_alive(e)
  ==>
  begin
    sender[e].phase := RESERVING;
  end;

  -- control receiver

  rule "take response flit"
    inbuf[e][1].full
  ==>
  var f: flit_t;
  begin
    f := inbuf[e][1].flit;
    inbuf[e][1].full := false;
    undefine inbuf[e][1].flit;
    respond(e, f);
  end;

  -- a reservation is taken only with room for its grant
  rule "grant reservation"
    inbuf[e][0].full & inbuf[e][0].flit.kind = RESERVE & !inbuf[peer(e)][grant_vc()].full
  ==>
  var f: flit_t;
  begin
    f := inbuf[e][0].flit;
    inbuf[e][0].full := false;
    undefine inbuf[e][0].flit;
    f.kind := GRANT;
    inbuf[peer(e)][grant_vc()].full := true;
    inbuf[peer(e)][grant_vc()].flit := f;
  end;

  rule "take grant from channel 0"
    inbuf[e][0].full & inbuf[e][0].flit.kind = GRANT
  ==>
  var f: flit_t;
  begin
    f := inbuf[e][0].flit;
    inbuf[e][0].full := false;
    undefine inbuf[e][0].flit;
    respond(e, f);
  end;

  -- network and receiving node

  ruleset i: 0..RESPONSE_DEPTH-1 do
    rule "response reaches input buffer"
      i < responses[e].count & !inbuf[e][1].full
    ==>
    begin
      inbuf[e][1].full := true;
      inbuf[e][1].flit := responses[e].entry[i];
      take_response(e, i);
    end;
  endruleset;

  ruleset i: 0..SPEC_DEPTH-1 do
    rule "speculative packet dropped"
      i < spec_net[e].count & responses[e].count < RESPONSE_DEPTH
    ==>
    var p: packet_t;
    begin
      p := spec_net[e].entry[i];
      take_spec(e, i);
      put_response(e, response(NACK, p));
    end;

    rule "speculative packet arrives"
      i < spec_net[e].count & responses[e].count < RESPONSE_DEPTH
    ==>
    var p: packet_t;
    begin
      p := spec_net[e].entry[i];
      take_spec(e, i);
      if p.epoch != epoch[e] then
        put_response(e, response(ACK, p));
      else
        put_response(e, response(accept_spec(e, p), p));
      endif;
    end;
  endruleset;

  rule "packet arrives"
    plain_net[e].count > 0
  ==>
  var p: packet_t;
  begin
    p := plain_net[e].entry[0];
    take_plain(e);
    if p.epoch = epoch[e] then
      accept_plain(e, p);
    endif;
  end;

  -- core reset and lifetime window

  rule "core reset"
    resets < MAX_RESETS
  ==>
  begin
    resets := resets + 1;
    epoch[e] := 1 - epoch[e];
    quiet[e] := true;
    for v: vc_t do
      inbuf[e][v].full := false;
      undefine inbuf[e][v].flit;
    endfor;
    sender[e].message := 0;
    sender[e].next := 0;
    sender[e].chunk_number := 0;
    idle_sender(sender[e]);
    free_slot(slot[e]);
    slot[e].generation := 0;
    receiver[e].expected := 0;
    receiver[e].slot_seen := false;
    undefine receiver[e].slot_generation;
    undefine receiver[e].slot_next;
  end;

  rule "lifetime window ends"
    quiet[e] & (MUTANT = 3 | !old_in_flight(e))
  ==>
  begin
    quiet[e] := false;
  end;

endruleset;

-- ownership

invariant "slot held by exactly its chunk"
  forall e: node_t do
    slot[e].owned = sender[e].has_slot
  endforall;

invariant "no speculation outside a waiting chunk"
  forall e: node_t do
    sender[e].has_slot -> (sender[e].phase != IDLE & sender[e].phase != SMALL)
  endforall;

invariant "no chunk during the lifetime window"
  forall e: node_t do
    quiet[e] -> (sender[e].phase = IDLE | sender[e].phase = SMALL)
  endforall;

-- data and order are checked at each delivery. The run uses stuck-state detection: a state in which no
-- rule can fire is a deadlock unless every message has been delivered and the network is empty.

function finished(): boolean;
begin
  for e: node_t do
    if sender[e].message != messages(e) | receiver[e].expected != total(e) | quiet[e] then return false; endif;
    if spec_net[e].count > 0 | plain_net[e].count > 0 | responses[e].count > 0 then return false; endif;
    for v: vc_t do
      if inbuf[e][v].full then return false; endif;
    endfor;
  endfor;
  return true;
end;

rule "finished"
  finished()
==>
begin
end;
