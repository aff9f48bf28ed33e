-- slice pipeline, one rule firing per core clock cycle

const
  HANDLES: 6;
  QUEUE: 4;
  BUFFER: 4;
  SEQUENCE: 2;

  -- top registers in the ready loop: the spine register that carries
  -- bc_ready back, then launch and mid-spine on the way out
  SPINE_STAGES: 0;
  BROADCAST_STAGES: 1;

  -- bc_ready threshold: every count must exceed it
  READY_LOOP: 3;

  -- The store collisions need a handle in use while bc_ready is high, which
  -- the full loop at these sizes never has. Clear this to waive their covers.
  STORE_COVERS: true;

type
  handle_t: 0..HANDLES-1;
  return_t: 0..HANDLES;
  slot_t: 0..QUEUE-1;
  queue_fill_t: 0..QUEUE;
  entry_t: 0..BUFFER-1;
  buffer_fill_t: 0..BUFFER;
  sequence_t: 0..SEQUENCE-1;
  stage_t: 1..BROADCAST_STAGES;
  data_t: boolean;

  handle_state_t: enum { FREE, QUEUED, ISSUED };

  header_t: record
    handle: handle_t;
    sequence: sequence_t;
  end;

  buffered_t: record
    handle: handle_t;
    data: data_t;
  end;

  issue_t: record
    valid: boolean;
    handle: handle_t;
  end;

var
  -- ready loop
  ready: boolean;
  spine_ready: boolean;
  broadcast: array[stage_t] of boolean;
  landing: boolean;

  -- allocator and handle state
  state: array[handle_t] of handle_state_t;
  last: handle_t;
  newest: array[handle_t] of data_t;

  -- header queue, head is the oldest header not yet chosen
  header: array[slot_t] of header_t;
  head: slot_t;
  queued: queue_fill_t;
  landed: sequence_t;
  issued: sequence_t;

  -- issue pipeline: read cycle, grant delay, output register
  read_stage: record valid: boolean; slot: slot_t; end;
  delay_stage: issue_t;
  output_stage: issue_t;

  -- context store and write buffer
  store: array[handle_t] of data_t;
  buffer: array[entry_t] of buffered_t;
  oldest: entry_t;
  buffered: buffer_fill_t;

  -- return register
  returned: issue_t;

function free_handles(): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if state[h] = FREE then n := n + 1; end;
  end;
  return n;
end;

-- The parser may return a handle in the cycle in which its header is at
-- the outputs, which is the earliest that it can know it.
function parser_holds(h: handle_t): boolean;
begin
  return state[h] = ISSUED
       & !(read_stage.valid & header[read_stage.slot].handle = h)
       & !(delay_stage.valid & delay_stage.handle = h)
       & !(returned.valid & returned.handle = h);
end;

-- bc_ready as the dispatch sees it
function seen_ready(): boolean;
begin
  if SPINE_STAGES > 0 then
    return spine_ready;
  else
    return ready;
  end;
end;

-- first free handle at or after last + 1
function allocate(): handle_t;
var h: handle_t;
begin
  for i := 1 to HANDLES do
    h := (last + i) % HANDLES;
    if state[h] = FREE then return h; end;
  end;
  error "spill lost: no free handle";
  return last;
end;

startstate
begin
  ready := false;
  spine_ready := false;
  for i: stage_t do
    broadcast[i] := false;
  end;
  landing := false;

  for h: handle_t do
    state[h] := FREE;
    undefine newest[h];
    undefine store[h];
  end;
  last := HANDLES - 1;

  for s: slot_t do
    undefine header[s];
  end;
  head := 0;
  queued := 0;
  landed := 0;
  issued := 0;

  read_stage.valid := false;
  undefine read_stage.slot;
  delay_stage.valid := false;
  undefine delay_stage.handle;
  output_stage.valid := false;
  undefine output_stage.handle;

  for e: entry_t do
    undefine buffer[e];
  end;
  oldest := 0;
  buffered := 0;

  returned.valid := false;
  undefine returned.handle;
end;

-- send: the top dispatches a spill to this slice if it sees bc_ready
-- data: record of the spill that lands in this cycle
-- grant: the arbiter gives the slot to the queue if a header is issuable
-- give_back: the parser returns this handle (HANDLES for none)
ruleset send: boolean; data: data_t; grant: boolean; give_back: return_t do
  rule "cycle"
    (send -> seen_ready())
    & (!landing -> data = false)
    & (give_back < HANDLES -> parser_holds(give_back))
  ==>
  var next_ready: boolean;
  var issuable: boolean;
  var decide: boolean;
  var decided_slot: slot_t;
  var queue_read: boolean;
  var h: handle_t;
  var r: handle_t;
  var value: data_t;
  var found: boolean;
  var released: boolean;
  var e: entry_t;
  var s: slot_t;
  var next_returned: issue_t;
  var next_output: issue_t;
  var next_delay: issue_t;
  begin
    -- bc_ready from the counts as they stand in this cycle
    next_ready := free_handles() > READY_LOOP
                & QUEUE - queued > READY_LOOP
                & BUFFER - buffered > READY_LOOP;

    -- arbiter decision, held off by bc_valid
    issuable := queued > 0 & !broadcast[BROADCAST_STAGES];
    decide := issuable & grant;
    cover "decision held off by bc_valid" queued > 0 & broadcast[BROADCAST_STAGES];

    -- issue read: the cycle after the decision
    queue_read := read_stage.valid;
    undefine next_delay;
    next_delay.valid := false;
    if read_stage.valid then
      s := read_stage.slot;
      if isundefined(header[s].handle) then error "header read twice or never written"; end;
      if header[s].sequence != issued then error "header issued out of landing order"; end;
      if state[header[s].handle] != ISSUED then error "issued header with a handle that is not issued"; end;
      next_delay.valid := true;
      next_delay.handle := header[s].handle;
      undefine header[s];
      issued := (issued + 1) % SEQUENCE;
    end;
    next_output := delay_stage;

    -- rejoin read cycle: store port, forwarding, release
    released := false;
    if returned.valid then
      r := returned.handle;
      if state[r] != ISSUED then error "return of a handle that is not issued"; end;
      found := false;
      for i := 0 to BUFFER - 1 do
        if i < buffered then
          e := (oldest + i) % BUFFER;
          if buffer[e].handle = r then
            value := buffer[e].data;
            found := true;
          end;
        end;
      end;
      cover "rejoin forwarded from the write buffer" !STORE_COVERS | found;
      cover "rejoin read from the context store" !found;
      if !found then
        if isundefined(store[r]) then error "rejoin found no record"; end;
        value := store[r];
      end;
      if value != newest[r] then error "rejoin read a stale record"; end;

      -- released here, so the landing below may take it
      state[r] := FREE;
      undefine newest[r];
      undefine store[r];
      released := true;
    elsif buffered > 0 then
      -- drain into the context store; a released handle keeps nothing
      e := oldest;
      cover "drain of a record whose handle was released" !STORE_COVERS | state[buffer[e].handle] = FREE;
      if state[buffer[e].handle] != FREE then
        store[buffer[e].handle] := buffer[e].data;
      end;
      undefine buffer[e];
      oldest := (oldest + 1) % BUFFER;
      buffered := buffered - 1;
    end;

    -- decision takes the oldest header not yet chosen
    undefine read_stage;
    read_stage.valid := false;
    if decide then
      decided_slot := head;
      state[header[decided_slot].handle] := ISSUED;
      read_stage.valid := true;
      read_stage.slot := decided_slot;
      head := (head + 1) % QUEUE;
      queued := queued - 1;
    end;

    -- landing cycle
    if landing then
      if queue_read then error "header queue read and written in one cycle"; end;
      if queued >= QUEUE then error "spill lost: header queue full"; end;
      if buffered >= BUFFER then error "spill lost: write buffer full"; end;
      h := allocate();
      cover "handle released and given out in one cycle" !STORE_COVERS | released & h = r;
      state[h] := QUEUED;
      newest[h] := data;
      last := h;

      s := (head + queued) % QUEUE;
      if !isundefined(header[s].handle) then error "header overwritten before it issued"; end;
      header[s].handle := h;
      header[s].sequence := landed;
      queued := queued + 1;
      landed := (landed + 1) % SEQUENCE;

      e := (oldest + buffered) % BUFFER;
      buffer[e].handle := h;
      buffer[e].data := data;
      buffered := buffered + 1;

      cover "last free handle given out" free_handles() = 0;
      cover "header queue filled" queued = QUEUE;
    end;

    -- return register
    undefine next_returned;
    next_returned.valid := give_back < HANDLES;
    if give_back < HANDLES then next_returned.handle := give_back; end;

    -- ready loop and broadcast registers
    landing := broadcast[BROADCAST_STAGES];
    for i: stage_t do
      if i < BROADCAST_STAGES then
        broadcast[BROADCAST_STAGES + 1 - i] := broadcast[BROADCAST_STAGES - i];
      end;
    end;
    broadcast[1] := send;
    spine_ready := SPINE_STAGES > 0 & ready;
    ready := next_ready;

    returned := next_returned;
    output_stage := next_output;
    delay_stage := next_delay;
  end;
end;

-- ownership of queue entries
invariant "queued handles match waiting headers"
  forall h: handle_t do
    state[h] = QUEUED ->
      exists i: slot_t do
        i < queued & header[(head + i) % QUEUE].handle = h
      end
  end;

invariant "no handle twice in the queue"
  forall i: slot_t do
    forall j: slot_t do
      (i < j & j < queued) -> header[(head + i) % QUEUE].handle != header[(head + j) % QUEUE].handle
    end
  end;

-- every issued or queued handle has its record in the buffer or the store
invariant "record reachable"
  forall h: handle_t do
    state[h] != FREE ->
      (!isundefined(store[h]) & store[h] = newest[h])
      | exists i: entry_t do
          i < buffered & buffer[(oldest + i) % BUFFER].handle = h
        end
  end;

-- deadlock
liveness "the top sees bc_ready again"
  seen_ready();

liveness "the slice drains"
  buffered = 0 & queued = 0 & free_handles() = HANDLES;
