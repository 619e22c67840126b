-- Tile and vector requests, the shared return store, credits and rst_n

const
  STORE: 3;                   -- store entries, one array for every queue
  CACHES: 2;                  -- tile destinations, one ARID each
  VECTOR: 2;                  -- destination number of the vector row
  LANDING_BEATS: 2;           -- landing buffer and starting credit per cache, one whole tile
  TILES: 2;                   -- tiles per cache and frame
  OUTSTANDING: 2;             -- requested tiles per cache not yet written
  VECTOR_BEATS: 2;            -- vector row beats per frame
  VECTOR_CAP: 1;              -- places of the vector queue, reserved at the request
  VECTOR_SLOTS: 1;            -- vector row buffer's own beat buffer and credit
  RESETS: 1;                  -- rst_n assertions in one run
  COUNT_INPUT: true;          -- axi_rready counts the beats between R and the store
  VECTOR_RESERVE: true;       -- the vector requester reserves its queue places
  CREDITS_PER_BEAT: true;     -- a tile returns one credit per beat it brought
  RESET_EMPTIES: true;        -- rst_n empties the store
  RESET_CREDITS: true;        -- rst_n returns the credits to their starting values

type
  dest_t: 0..VECTOR;
  cache_t: 0..CACHES-1;
  entry_t: scalarset(STORE);
  tile_t: 0..TILES-1;
  tile_count_t: 0..TILES;
  line_t: 0..1;
  lines_t: 1..3;              -- bit 0 line 2*pair, bit 1 line 2*pair+1
  frame_t: 0..1;
  store_count_t: 0..STORE;
  memory_count_t: 0..2*OUTSTANDING;
  landing_t: 0..LANDING_BEATS;
  vector_count_t: 0..VECTOR_BEATS;
  vector_slot_t: 0..VECTOR_SLOTS;

  -- Index, line and frame ride along only for the checks
  beat_t: record
    frame: frame_t;
    index: tile_t;            -- tile of a cache beat, beat number of a vector beat
    line: line_t;
  end;

  entry_rec: record
    used: boolean;
    dest: dest_t;
    next: entry_t;
    beat: beat_t;
  end;

  queue_rec: record
    count: store_count_t;
    head: entry_t;
    tail: entry_t;
  end;

  input_rec: record
    dest: dest_t;
    beat: beat_t;
  end;

var
  frame: frame_t;
  in_reset: boolean;
  resets_left: 0..RESETS;
  reset_when_full: boolean;   -- for the cover below only

  -- stripe side of each cache
  requested: array [cache_t] of tile_count_t;
  lines: array [cache_t] of array [tile_t] of lines_t;
  received: array [cache_t] of tile_count_t;      -- tiles whose beats have all arrived
  lines_seen: array [cache_t] of 0..2;            -- beats of the next tile so far
  written: array [cache_t] of tile_count_t;
  landing: array [cache_t] of landing_t;
  credit_return: array [cache_t] of landing_t;

  -- vector row requester and buffer
  vector_requested: vector_count_t;
  vector_delivered: vector_count_t;
  vector_reserved: 0..VECTOR_BEATS;
  vector_buffer: vector_slot_t;

  -- frame memory, in order per ARID
  memory: array [dest_t] of array [0..2*OUTSTANDING-1] of beat_t;
  memory_count: array [dest_t] of memory_count_t;

  -- between R and the store: the input register and the beat behind it
  input: array [0..1] of input_rec;
  input_count: 0..2;

  -- the store
  entries: array [entry_t] of entry_rec;
  queues: array [dest_t] of queue_rec;
  credit: array [dest_t] of landing_t;

-- HELPERS

function beats_of(l: lines_t): 1..2;
begin
  return (l = 3) ? 2 : 1;
end;

function first_line(l: lines_t): line_t;
begin
  return (l = 2) ? 1 : 0;
end;

function free_count(): store_count_t;
var
  n: store_count_t;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function starting_credit(d: dest_t): landing_t;
begin
  return (d = VECTOR) ? VECTOR_SLOTS : LANDING_BEATS;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].used := false;
  undefine entries[e].dest;
  undefine entries[e].next;
  undefine entries[e].beat;
end;

procedure clear_queue(d: dest_t);
begin
  queues[d].count := 0;
  undefine queues[d].head;
  undefine queues[d].tail;
end;

procedure clear_frame();
begin
  for c: cache_t do
    requested[c] := 0;
    undefine lines[c];
    received[c] := 0;
    lines_seen[c] := 0;
    written[c] := 0;
  endfor;
  vector_requested := 0;
  vector_delivered := 0;
end;

procedure clear_traffic();
begin
  clear_frame();
  for c: cache_t do
    landing[c] := 0;
    credit_return[c] := 0;
  endfor;
  vector_reserved := 0;
  vector_buffer := 0;
  for d: dest_t do
    undefine memory[d];
    memory_count[d] := 0;
  endfor;
  undefine input;
  input_count := 0;
end;

procedure clear_store();
begin
  for e: entry_t do
    clear_entry(e);
  endfor;
  for d: dest_t do
    clear_queue(d);
  endfor;
end;

procedure push_memory(d: dest_t; i: tile_t; l: line_t);
begin
  assert memory_count[d] < 2*OUTSTANDING "more beats outstanding than requests allow";
  memory[d][memory_count[d]].frame := frame;
  memory[d][memory_count[d]].index := i;
  memory[d][memory_count[d]].line := l;
  memory_count[d] := memory_count[d] + 1;
end;

-- START

startstate "reset"
begin
  frame := 0;
  in_reset := false;
  resets_left := RESETS;
  reset_when_full := false;
  clear_traffic();
  clear_store();
  for d: dest_t do
    credit[d] := starting_credit(d);
  endfor;
end;

-- GUARDS
-- The deadlock check below asks whether any of these holds, because the
-- reset rule is enabled in every state and would hide Rumur's own check.

function can_request(c: cache_t): boolean;
begin
  return requested[c] < TILES & requested[c] - written[c] < OUTSTANDING;
end;

function can_request_vector(n: 1..VECTOR_CAP): boolean;
begin
  return vector_requested + n <= VECTOR_BEATS
         & (!VECTOR_RESERVE | vector_reserved + n <= VECTOR_CAP);
end;

-- axi_rready: a free place for this beat and for every beat already taken
function ready(): boolean;
begin
  if COUNT_INPUT then
    return free_count() > input_count;
  else
    return free_count() > 0;
  endif;
end;

function can_take(d: dest_t): boolean;
begin
  return memory_count[d] > 0 & input_count < 2 & ready();
end;

function can_send(d: dest_t): boolean;
begin
  return queues[d].count > 0 & credit[d] > 0;
end;

function can_write(c: cache_t): boolean;
begin
  return written[c] < received[c];
end;

function frame_done(): boolean;
begin
  return forall c: cache_t do written[c] = TILES & credit_return[c] = 0 endforall
         & vector_delivered = VECTOR_BEATS & vector_buffer = 0;
end;

function progress(): boolean;
begin
  if in_reset then
    return true;
  endif;
  return input_count > 0
         | frame_done()
         | vector_buffer > 0
         | (exists n: 1..VECTOR_CAP do can_request_vector(n) endexists)
         | (exists c: cache_t do
              can_request(c) | can_write(c) | credit_return[c] > 0
            endexists)
         | (exists d: dest_t do can_take(d) | can_send(d) endexists);
end;

-- REQUESTERS

-- A tile asks for one or both of its lines; each line is one beat here
ruleset c: cache_t; l: lines_t do
  rule "request tile"
    !in_reset & can_request(c)
  ==>
  var
    t: tile_t;
  begin
    t := requested[c];
    lines[c][t] := l;
    requested[c] := requested[c] + 1;
    for k: line_t do
      if (k = 0 & l != 2) | (k = 1 & l != 1) then
        push_memory(c, t, k);
      endif;
    endfor;
  endrule;
endruleset;

-- The vector requester reserves a place in its queue for every beat
ruleset n: 1..VECTOR_CAP do
  rule "request vector burst"
    !in_reset & can_request_vector(n)
  ==>
  begin
    for k: 0..VECTOR_CAP-1 do
      if k < n then
        push_memory(VECTOR, vector_requested + k, 0);
      endif;
    endfor;
    vector_requested := vector_requested + n;
    vector_reserved := vector_reserved + n;
  endrule;
endruleset;

-- FRAME MEMORY AND THE R CHANNEL

-- Order holds per ARID; ARIDs interleave freely
ruleset d: dest_t do
  rule "R handshake"
    !in_reset & can_take(d)
  ==>
  begin
    input[input_count].dest := d;
    input[input_count].beat := memory[d][0];
    input_count := input_count + 1;
    for i: 0..2*OUTSTANDING-2 do
      memory[d][i] := memory[d][i+1];
    endfor;
    undefine memory[d][2*OUTSTANDING-1];
    memory_count[d] := memory_count[d] - 1;
  endrule;
endruleset;

-- STORE

ruleset e: entry_t do
  rule "store beat"
    !in_reset & input_count > 0 & !entries[e].used
  ==>
  var
    d: dest_t;
  begin
    d := input[0].dest;
    entries[e].used := true;
    entries[e].dest := d;
    entries[e].beat := input[0].beat;
    if queues[d].count = 0 then
      queues[d].head := e;
    else
      entries[queues[d].tail].next := e;
    endif;
    queues[d].tail := e;
    queues[d].count := queues[d].count + 1;
    input[0] := input[1];
    undefine input[1];
    input_count := input_count - 1;
  endrule;
endruleset;

rule "beat finds the store full"
  !in_reset & input_count > 0 & free_count() = 0
==>
begin
  error "beat lost: the store is full";
end;

-- Any queue whose head has a credit may send; the design takes them round
-- robin, which is one of the orders explored here
ruleset d: dest_t do
  rule "send beat"
    !in_reset & can_send(d)
  ==>
  var
    e: entry_t;
    b: beat_t;
    c: cache_t;
    t: tile_t;
    expected: line_t;
  begin
    e := queues[d].head;
    b := entries[e].beat;
    if entries[e].dest != d then
      error "queue head owned by another destination";
    endif;
    if queues[d].count = 1 then
      undefine queues[d].head;
      undefine queues[d].tail;
    else
      queues[d].head := entries[e].next;
    endif;
    queues[d].count := queues[d].count - 1;
    clear_entry(e);
    credit[d] := credit[d] - 1;

    if d = VECTOR then
      if b.frame != frame | vector_delivered >= VECTOR_BEATS then
        error "vector beat with no request";
      endif;
      if b.index != vector_delivered then
        error "vector beat out of order";
      endif;
      if vector_buffer = VECTOR_SLOTS then
        error "vector row buffer overflow";
      endif;
      vector_delivered := vector_delivered + 1;
      vector_buffer := vector_buffer + 1;
      if VECTOR_RESERVE then
        vector_reserved := vector_reserved - 1;
      endif;
    else
      c := d;
      if b.frame != frame | received[c] >= requested[c] then
        error "tile beat with no request";
      endif;
      t := received[c];
      expected := (lines_seen[c] = 0) ? first_line(lines[c][t]) : 1;
      if b.index != t | b.line != expected then
        error "tile beat out of order";
      endif;
      if landing[c] = LANDING_BEATS then
        error "landing buffer overflow";
      endif;
      landing[c] := landing[c] + 1;
      lines_seen[c] := lines_seen[c] + 1;
      if lines_seen[c] = beats_of(lines[c][t]) then
        lines_seen[c] := 0;
        received[c] := received[c] + 1;
      endif;
    endif;
  endrule;
endruleset;

-- DESTINATIONS

-- A cache writes a whole tile once its lines are in, whatever its stripe
-- issues, and returns the tile's credits together
ruleset c: cache_t do
  rule "write tile"
    !in_reset & can_write(c)
  ==>
  var
    n: 1..2;
  begin
    n := beats_of(lines[c][written[c]]);
    landing[c] := landing[c] - n;
    credit_return[c] := credit_return[c] + (CREDITS_PER_BEAT ? n : 2);
    written[c] := written[c] + 1;
  endrule;
endruleset;

ruleset c: cache_t do
  rule "credit pulse"
    !in_reset & credit_return[c] > 0
  ==>
  begin
    credit_return[c] := credit_return[c] - 1;
    if credit[c] = LANDING_BEATS then
      error "credit returned beyond the landing buffer";
    endif;
    credit[c] := credit[c] + 1;
  endrule;
endruleset;

-- A vector row buffer always writes its memory
rule "vector beat written"
  !in_reset & vector_buffer > 0
==>
begin
  vector_buffer := vector_buffer - 1;
  if credit[VECTOR] = VECTOR_SLOTS then
    error "vector credit beyond its buffer";
  endif;
  credit[VECTOR] := credit[VECTOR] + 1;
end;

-- FRAME START AND RESET

rule "frame start"
  !in_reset & frame_done()
==>
begin
  assert input_count = 0 & forall d: dest_t do queues[d].count = 0 & memory_count[d] = 0 endforall
    "frame start with beats in the store or in flight";
  frame := 1 - frame;
  clear_frame();
end;

-- rst_n resets both sides of the AXI port and every stripe together
rule "rst_n asserted"
  !in_reset & resets_left > 0
==>
begin
  in_reset := true;
  resets_left := resets_left - 1;
  reset_when_full := free_count() = 0;
  clear_traffic();
  if RESET_EMPTIES then
    clear_store();
  endif;
  if RESET_CREDITS then
    for d: dest_t do
      credit[d] := starting_credit(d);
    endfor;
  endif;
  frame := 0;
end;

rule "rst_n released"
  in_reset
==>
begin
  in_reset := false;
  reset_when_full := false;
end;

-- CHECKS

-- Ownership: every used entry sits in exactly one queue, that of its own
-- destination, and every queue's list ends at its tail
function lists_whole(): boolean;
var
  seen: array [entry_t] of boolean;
  e: entry_t;
  total: 0..STORE;
begin
  for f: entry_t do
    seen[f] := false;
  endfor;
  total := 0;
  for d: dest_t do
    if queues[d].count > 0 then
      e := queues[d].head;
      for k: 1..STORE do
        if k <= queues[d].count then
          if seen[e] | !entries[e].used | entries[e].dest != d then
            return false;
          endif;
          seen[e] := true;
          total := total + 1;
          if k = queues[d].count then
            if e != queues[d].tail then
              return false;
            endif;
          else
            e := entries[e].next;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return total + free_count() = STORE;
end;

invariant "ownership"
  lists_whole();

invariant "vector cap"
  queues[VECTOR].count <= VECTOR_CAP;

invariant "credits"
  forall c: cache_t do
    credit[c] + landing[c] + credit_return[c] = LANDING_BEATS
  endforall
  & credit[VECTOR] + vector_buffer = VECTOR_SLOTS;

invariant "deadlock"
  progress();

-- REACHED
-- Each of these must be reached, or the checks above say less than they seem

cover "store full of one cache's beats"
  queues[0].count = STORE;

cover "vector queue at its cap"
  queues[VECTOR].count = VECTOR_CAP;

cover "one-line tile landed"
  exists c: cache_t do exists t: tile_t do
    t < written[c] & lines[c][t] != 3
  endexists endexists;

cover "rst_n with the store full"
  reset_when_full;
