-- handle lifecycle of one slice: spill, issue, return, release

const
  HANDLES: 4;
  QUEUE: 2;
  PACKETS: 6;
  SEQUENCE: 4;

  -- set to check the literal claim that a packet robbed by an undetected
  -- stale return always gets an error on its own return (it does not)
  VICTIM_ALWAYS_CAUGHT: false;

type
  handle_t: 0..HANDLES-1;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  sequence_t: 0..SEQUENCE-1;
  packet_t: scalarset(PACKETS);

  handle_state_t: enum { FREE, QUEUED, ISSUED };

  -- WAITING: header in the queue; HELD: issued to the parser;
  -- ROBBED: held, but its handle was released by another packet's stale return;
  -- STALE: already returned, kept by the parser to return again
  packet_state_t: enum { IDLE, WAITING, HELD, ROBBED, STALE };

  entry_t: record
    handle: handle_t;
    packet: packet_t;
    sequence: sequence_t;
  end;

  token_t: record
    state: packet_state_t;
    handle: handle_t;
  end;

var
  state: array[handle_t] of handle_state_t;
  stored: array[handle_t] of packet_t;
  last: handle_t;

  queue: array[slot_t] of entry_t;
  head: slot_t;
  fill: fill_t;
  landed: sequence_t;
  issued: sequence_t;

  token: array[packet_t] of token_t;
  in_order: boolean;

function free_handles(): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if state[h] = FREE then n := n + 1; end;
  end;
  return n;
end;

function count_tokens(s: packet_state_t): 0..PACKETS;
var n: 0..PACKETS;
begin
  n := 0;
  for p: packet_t do
    if token[p].state = s then n := n + 1; end;
  end;
  return n;
end;

function holders(h: handle_t): 0..PACKETS;
var n: 0..PACKETS;
begin
  n := 0;
  for p: packet_t do
    if token[p].state = HELD & token[p].handle = h then n := n + 1; end;
  end;
  return n;
end;

-- first free handle at or after last + 1
function allocate(): handle_t;
var h: handle_t;
begin
  for i := 1 to HANDLES do
    h := (last + i) % HANDLES;
    if state[h] = FREE then return h; end;
  end;
  error "spill with no free handle";
  return last;
end;

-- oldest busy handle, the first one after the pointer
function oldest(): handle_t;
var h: handle_t;
begin
  for i := 1 to HANDLES do
    h := (last + i) % HANDLES;
    if state[h] != FREE then return h; end;
  end;
  return last;
end;

procedure release(h: handle_t);
begin
  if state[h] != ISSUED then error "release of a handle that is not issued"; end;
  state[h] := FREE;
  undefine stored[h];
end;

startstate
begin
  for h: handle_t do
    state[h] := FREE;
    undefine stored[h];
  end;
  last := HANDLES - 1;
  for s: slot_t do
    undefine queue[s];
  end;
  head := 0;
  fill := 0;
  landed := 0;
  issued := 0;
  for p: packet_t do
    token[p].state := IDLE;
    undefine token[p].handle;
  end;
  in_order := true;
end;

-- spill lands
-- The top sends only while the slice has a free handle and a free queue
-- entry. The ready threshold that makes this hold is in the pipeline model.
ruleset p: packet_t do
  rule "spill"
    token[p].state = IDLE & free_handles() > 0 & fill < QUEUE
  ==>
  var h: handle_t;
  var s: slot_t;
  begin
    h := allocate();
    if state[h] != FREE then error "allocation of a busy handle"; end;
    state[h] := QUEUED;
    stored[h] := p;
    last := h;

    s := (head + fill) % QUEUE;
    queue[s].handle := h;
    queue[s].packet := p;
    queue[s].sequence := landed;
    fill := fill + 1;
    landed := (landed + 1) % SEQUENCE;

    token[p].state := WAITING;
    token[p].handle := h;
  end;
end;

-- header issue
rule "issue"
  fill > 0
==>
var e: entry_t;
begin
  e := queue[head];
  if state[e.handle] != QUEUED then error "issue of a handle that is not queued"; end;
  if e.sequence != issued then error "header issued out of landing order"; end;
  if token[e.packet].state != WAITING then error "issue of a header that is not waiting"; end;
  if holders(e.handle) > 0 then error "parser is given a handle that it holds"; end;

  state[e.handle] := ISSUED;
  token[e.packet].state := HELD;

  undefine queue[head];
  head := (head + 1) % QUEUE;
  fill := fill - 1;
  issued := (issued + 1) % SEQUENCE;
end;

-- return, rejoin and release
-- keep: the parser holds the handle back to return it again later.
-- A stale return that would open a second window while one is open is
-- left out, which bounds the packets in the model.
ruleset p: packet_t; keep: boolean do
  rule "return"
    (token[p].state = HELD | token[p].state = ROBBED | token[p].state = STALE)
    & (keep -> (token[p].state = STALE | count_tokens(STALE) = 0))
    & !(token[p].state = STALE & state[token[p].handle] = ISSUED & count_tokens(ROBBED) > 0)
  ==>
  var h: handle_t;
  var owner: packet_t;
  var restored: packet_t;
  begin
    h := token[p].handle;

    if state[h] = ISSUED then
      if holders(h) != 1 then error "issued handle without exactly one holder"; end;
      for q: packet_t do
        if token[q].state = HELD & token[q].handle = h then owner := q; end;
      end;
      restored := stored[h];
      if restored != owner then error "stored record is not the holder's"; end;

      if token[p].state = HELD then
        if owner != p then error "valid return of a handle held by another packet"; end;
        if restored != p then error "record restored into the wrong packet"; end;
      else
        -- undetected window: the handle was given out again and issued
        if owner = p then error "stale return matched its own packet"; end;
        cover "stale return taken in the window" token[p].state = STALE;
        cover "robbed packet's return taken in the window" token[p].state = ROBBED;
        if token[p].state = ROBBED & VICTIM_ALWAYS_CAUGHT then
          error "return of a robbed packet was taken as valid";
        end;
        token[owner].state := ROBBED;
      end;

      cover "handle returned out of order" h != oldest();
      if h != oldest() then in_order := false; end;
      release(h);
    else
      -- caught: error output, nothing released
      if token[p].state = HELD then error "valid return reported as an error"; end;
      cover "stale return caught, handle free" state[h] = FREE;
      cover "stale return caught, handle queued" state[h] = QUEUED;
      cover "robbed packet's return caught" token[p].state = ROBBED;
    end;

    if keep then
      token[p].state := STALE;
    else
      token[p].state := IDLE;
      undefine token[p].handle;
    end;
  end;
end;

-- parser drops a kept handle
ruleset p: packet_t do
  rule "forget"
    token[p].state = STALE
  ==>
  begin
    token[p].state := IDLE;
    undefine token[p].handle;
  end;
end;

-- ownership
invariant "one valid holder per issued handle"
  forall h: handle_t do
    (state[h] = ISSUED -> holders(h) = 1) & (state[h] != ISSUED -> holders(h) = 0)
  end;

invariant "queued handles match waiting headers"
  forall h: handle_t do
    state[h] = QUEUED ->
      exists p: packet_t do token[p].state = WAITING & token[p].handle = h & stored[h] = p end
  end;

invariant "free handles hold no record"
  forall h: handle_t do
    state[h] = FREE -> isundefined(stored[h])
  end;

-- data
invariant "stored record belongs to the current packet"
  forall p: packet_t do
    (token[p].state = WAITING | token[p].state = HELD) ->
      (state[token[p].handle] != FREE & stored[token[p].handle] = p)
  end;

-- window bound
invariant "at most one robbed and one stale packet"
  count_tokens(ROBBED) <= 1 & count_tokens(STALE) <= 1;

-- order
invariant "queue holds the landing order"
  fill = (landed + SEQUENCE - issued) % SEQUENCE;

-- With returns in issue order, busy handles form one run ending at the
-- pointer, so a handle is given out again only after HANDLES allocations.
invariant "in-order returns reuse after a full turn"
  in_order ->
    forall i: 1..HANDLES-1 do
      state[(last + i) % HANDLES] != FREE -> state[(last + i + 1) % HANDLES] != FREE
    end;

-- deadlock
liveness "a spill can land again"
  free_handles() > 0 & fill < QUEUE;

liveness "every handle can be freed"
  forall h: handle_t do state[h] = FREE end;
