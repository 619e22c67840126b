-- Cache port schedule of one stripe, one rule firing per clock cycle

const
  SLOTS: 3;                   -- blocks holding regions: draining, issuing, filling
  POSITIONS: 8;               -- positions per block, one period of the word pattern
  DEPTH: 10;                  -- stages E1 to E10
  FIRST_FETCH: 2;             -- E2, first fetch of both caches
  DECIDED: 8;                 -- occlusion known from E8 on
  REFETCH: 10;                -- E10, refetch in one cache
  RELEASE: 10;                -- stage after which a block's regions are released
  QUEUE: 4;                   -- half fills waiting in the landing buffer, two tiles
  FILL_BOUND: 20;             -- cycles from a tile landing to its last half fill
  EMPTY_SLOT: true;           -- no issue in the E8 cycle of an occluded position
  FILL_BESIDE_READ: true;     -- half fills take a parity that the read leaves idle
  STALLS: false;              -- output credit stalls at E0

type
  slot_t: 0..SLOTS-1;
  index_t: 0..POSITIONS-1;
  stage_t: 1..DEPTH;
  phase_t: 0..7;
  parity_t: 0..1;
  reads_t: 0..3;              -- bit 0 parity 0, bit 1 parity 1
  words_t: 0..2;
  queue_count_t: 0..QUEUE;
  wait_t: 0..FILL_BOUND-1;

  slot_state_t: enum { S_FREE, S_FILL, S_READY, S_ISSUE, S_DRAIN };

  position_rec: record
    valid: boolean;
    slot: slot_t;
    last: boolean;
    first: reads_t;
    occluded: boolean;
  end;

  slot_rec: record
    state: slot_state_t;
    words: words_t;
    landed: boolean;
    wait: wait_t;
  end;

  word_rec: record
    slot: slot_t;
    parity: parity_t;
  end;

  fill_rec: record
    valid: boolean;
    word: word_rec;
  end;

var
  stage: array [stage_t] of position_rec;
  slots: array [slot_t] of slot_rec;
  queue: array [0..QUEUE-1] of word_rec;
  queue_count: queue_count_t;
  fill: fill_rec;
  current: slot_t;
  index: index_t;
  phase: phase_t;
  next_alloc: slot_t;

-- HELPERS

function reads(s: reads_t; p: parity_t): boolean;
begin
  return s = 3 | s = p + 1;
end;

-- A footprint whose two columns lie in one 4-pixel word reads one word
-- parity. One that starts at the last column of a word reads both.
function first_reads(x: phase_t): reads_t;
begin
  if x % 4 = 3 then
    return 3;
  elsif x < 4 then
    return 1;
  endif;
  return 2;
end;

function refetching(e: stage_t): boolean;
begin
  if !stage[e].valid then
    return false;
  endif;
  return stage[e].occluded;
end;

-- banks of this cache read by the positions at stages f and r
function busy(f: stage_t; r: stage_t): reads_t;
var
  b0: boolean;
  b1: boolean;
begin
  b0 := false;
  b1 := false;
  if stage[f].valid then
    b0 := reads(stage[f].first, 0);
    b1 := reads(stage[f].first, 1);
  endif;
  if refetching(r) then
    b0 := true;
    b1 := true;
  endif;
  if b0 & b1 then
    return 3;
  elsif b1 then
    return 2;
  elsif b0 then
    return 1;
  endif;
  return 0;
end;

function issuing(): boolean;
begin
  if slots[current].state != S_READY & slots[current].state != S_ISSUE then
    return false;
  endif;
  if EMPTY_SLOT & stage[DECIDED].valid then
    if stage[DECIDED].occluded then
      return false;
    endif;
  endif;
  return true;
end;

function starting(): boolean;
begin
  return issuing() & index = 0;
end;

-- Credits hold back a tile that the landing buffer has no room for.
function can_land(): boolean;
begin
  if queue_count + 2 > QUEUE then
    return false;
  endif;
  return exists s: slot_t do slots[s].state = S_FILL & !slots[s].landed endexists;
end;

-- tiles land in block order
function landing_slot(): slot_t;
var
  s: slot_t;
begin
  for i: slot_t do
    s := (current + i) % SLOTS;
    if slots[s].state = S_FILL then
      if !slots[s].landed then
        return s;
      endif;
    endif;
  endfor;
  error "no tile to land";
  return 0;
end;

procedure clear_position(var p: position_rec);
begin
  p.valid := false;
  undefine p.slot;
  undefine p.last;
  undefine p.first;
  undefine p.occluded;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := S_FREE;
  undefine slots[s].words;
  undefine slots[s].landed;
  undefine slots[s].wait;
end;

-- CLOCK CYCLE

-- Inputs of a cycle: the occlusion decision registered into E8, whether a
-- tile lands, the word phase of a block whose first position issues, and
-- an output credit stall.
procedure clock(occluded: boolean; land: boolean; x0: phase_t; stall: boolean);
var
  issue: boolean;
  now: reads_t;
  next: reads_t;
  new: position_rec;
  released: boolean;
  released_slot: slot_t;
  picked: boolean;
  k: 0..QUEUE-1;
  s: slot_t;
begin
  issue := issuing() & !stall;

  -- reads of this cycle
  if stage[FIRST_FETCH].valid & refetching(REFETCH) then
    error "first fetch and refetch meet";
  endif;
  now := busy(FIRST_FETCH, REFETCH);
  if stage[FIRST_FETCH].valid then
    s := stage[FIRST_FETCH].slot;
    if slots[s].state != S_ISSUE & slots[s].state != S_DRAIN then
      error "first fetch from a region not filled";
    endif;
  endif;
  if refetching(REFETCH) then
    s := stage[REFETCH].slot;
    if slots[s].state != S_ISSUE & slots[s].state != S_DRAIN then
      error "refetch from a released region";
    endif;
  endif;

  -- the half fill chosen in the cycle before
  if fill.valid then
    s := fill.word.slot;
    if reads(now, fill.word.parity) then
      error "bank read and written in one cycle";
    endif;
    if slots[s].state != S_FILL then
      error "fill into a region in use";
    endif;
    slots[s].words := slots[s].words - 1;
    if slots[s].words = 0 then
      slots[s].state := S_READY;
      undefine slots[s].wait;
      undefine slots[s].words;
      undefine slots[s].landed;
    endif;
  endif;

  -- landed half fills waiting
  for t: slot_t do
    if slots[t].state = S_FILL then
      if slots[t].landed then
        if slots[t].wait = FILL_BOUND - 1 then
          error "half fill starved";
        endif;
        slots[t].wait := slots[t].wait + 1;
      endif;
    endif;
  endfor;

  -- issue at E0
  clear_position(new);
  if issue then
    if index = 0 then
      phase := x0;
    endif;
    new.valid := true;
    new.slot := current;
    new.last := index = POSITIONS - 1;
    new.first := first_reads((phase + index) % 8);
    slots[current].state := S_ISSUE;
    if index = POSITIONS - 1 then
      slots[current].state := S_DRAIN;
      current := (current + 1) % SLOTS;
      index := 0;
      undefine phase;
    else
      index := index + 1;
    endif;
  endif;

  -- retirement after the last possible refetch
  released := false;
  if stage[RELEASE].valid then
    if stage[RELEASE].last then
      released := true;
      released_slot := stage[RELEASE].slot;
    endif;
  endif;

  -- next cycle's half fill, from the selects at E1 and E9
  fill.valid := false;
  undefine fill.word;
  next := busy(FIRST_FETCH - 1, REFETCH - 1);
  picked := false;
  k := 0;
  for i: 0..QUEUE-1 do
    if !picked & i < queue_count then
      if (FILL_BESIDE_READ & !reads(next, queue[i].parity))
         | (!FILL_BESIDE_READ & next = 0) then
        picked := true;
        k := i;
      endif;
    endif;
  endfor;
  if picked then
    fill.valid := true;
    fill.word := queue[k];
    for i: 0..QUEUE-2 do
      if i >= k then
        queue[i] := queue[i+1];
      endif;
    endfor;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
  endif;

  -- a tile landing and a block taking the next free slot
  if land then
    s := landing_slot();
    for p: parity_t do
      queue[queue_count].slot := s;
      queue[queue_count].parity := p;
      queue_count := queue_count + 1;
    endfor;
    slots[s].landed := true;
    slots[s].wait := 0;
  endif;
  if slots[next_alloc].state = S_FREE then
    slots[next_alloc].state := S_FILL;
    slots[next_alloc].words := 2;
    slots[next_alloc].landed := false;
    next_alloc := (next_alloc + 1) % SLOTS;
  endif;

  -- pipeline advance, with the decision of E7 registered into E8
  for i: 0..DEPTH-2 do
    stage[DEPTH-i] := stage[DEPTH-1-i];
    if DEPTH-i > FIRST_FETCH & stage[DEPTH-i].valid then
      undefine stage[DEPTH-i].first;
    endif;
  endfor;
  stage[1] := new;
  if stage[DECIDED].valid then
    stage[DECIDED].occluded := occluded;
  endif;

  if released then
    for e: stage_t do
      if stage[e].valid then
        if stage[e].slot = released_slot then
          error "region released before its last refetch";
        endif;
      endif;
    endfor;
    clear_slot(released_slot);
  endif;
end;

function inputs_ok(occluded: boolean; land: boolean; stall: boolean): boolean;
begin
  return (stage[DECIDED-1].valid | !occluded) & (can_land() | !land)
         & (!stall | (STALLS & issuing()));
end;

ruleset occluded: boolean; land: boolean; stall: boolean do
  rule "cycle"
    inputs_ok(occluded, land, stall) & (!starting() | stall)
  ==>
    clock(occluded, land, 0, stall);
  endrule;

  ruleset x0: phase_t do
    rule "cycle, first position issued"
      inputs_ok(occluded, land, stall) & starting() & !stall
    ==>
      clock(occluded, land, x0, stall);
    endrule;
  endruleset;
endruleset;

-- START

startstate "reset"
begin
  for e: stage_t do
    clear_position(stage[e]);
  endfor;
  for s: slot_t do
    clear_slot(s);
  endfor;
  undefine queue;
  queue_count := 0;
  fill.valid := false;
  undefine fill.word;
  current := 0;
  index := 0;
  undefine phase;
  next_alloc := 0;
end;
