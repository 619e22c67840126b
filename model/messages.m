-- Tile requests, read returns, credits and region states of one stripe

const
  CACHES: 2;                  -- previous and current frame, one ARID each
  REGIONS: 2;                 -- regions per cache
  TILES: 1;                   -- line-pair tiles per region
  KEYS: 3;                    -- region keys that blocks ask for
  BLOCKS: 4;                  -- blocks per frame
  AHEAD: 2;                   -- blocks the prefetcher runs ahead of the issuing block
  LANDING_BEATS: 2;           -- landing buffer and starting credit per cache, one tile
  OUTSTANDING: 2;             -- requested tiles per cache not yet landed
  SKID_BEATS: 2;              -- places of the return store at the top
  FREE_ON_YOUNGEST: true;     -- a region is freed when its youngest holder retires
  CLEAR_AT_FRAME: true;       -- frame start clears tags and valid bits
  CREDITS_AT_FRAME: false;    -- frame start reloads the credit counts

type
  cache_t: 0..CACHES-1;
  region_t: scalarset(REGIONS);
  key_t: scalarset(KEYS);
  tile_t: 0..TILES-1;
  line_t: 0..1;
  block_t: 0..BLOCKS-1;
  block_count_t: 0..BLOCKS;
  frame_t: 0..1;
  credit_t: 0..LANDING_BEATS;
  pend_count_t: 0..OUTSTANDING;
  memory_count_t: 0..2*OUTSTANDING;
  skid_count_t: 0..SKID_BEATS;

  region_state_t: enum { R_FREE, R_REQUESTED, R_FILLING, R_VALID, R_IN_USE, R_RELEASED };
  tile_state_t: enum { T_FREE, T_REQUESTED, T_FILLING, T_VALID };
  block_state_t: enum { B_IDLE, B_FETCH, B_ISSUE, B_DRAIN, B_RETIRED };

  -- One line of a tile as frame memory returns it. Key, tile and line ride
  -- along only for the checks, since the stripe sees none of them.
  beat_t: record
    key: key_t;
    tile: tile_t;
    line: line_t;
  end;

  region_rec: record
    state: region_state_t;
    tag: key_t;
    frame: frame_t;
    youngest: block_t;
    tile: array [tile_t] of tile_state_t;
  end;

  request_rec: record
    region: region_t;
    tile: tile_t;
  end;

  landed_rec: record
    region: region_t;
    tile: tile_t;
    lines: 1..2;
  end;

  block_rec: record
    state: block_state_t;
    key: array [cache_t] of key_t;
    region: array [cache_t] of region_t;
  end;

  skid_rec: record
    cache: cache_t;
    beat: beat_t;
  end;

var
  frame: frame_t;
  regions: array [cache_t] of array [region_t] of region_rec;
  blocks: array [block_t] of block_rec;
  prefetch_next: block_count_t;
  issue_next: block_count_t;
  retire_next: block_count_t;

  pending: array [cache_t] of array [0..OUTSTANDING-1] of request_rec;
  pending_count: array [cache_t] of pend_count_t;
  next_line: array [cache_t] of line_t;

  memory: array [cache_t] of array [0..2*OUTSTANDING-1] of beat_t;
  memory_count: array [cache_t] of memory_count_t;
  skid: array [0..SKID_BEATS-1] of skid_rec;
  skid_count: skid_count_t;

  credit: array [cache_t] of credit_t;
  landing: array [cache_t] of array [0..LANDING_BEATS-1] of landed_rec;
  landing_tiles: array [cache_t] of credit_t;
  landing_beats: array [cache_t] of credit_t;
  credit_return: array [cache_t] of credit_t;

-- HELPERS

function region_complete(c: cache_t; r: region_t): boolean;
begin
  for t: tile_t do
    if regions[c][r].tile[t] != T_VALID then
      return false;
    endif;
  endfor;
  return true;
end;

function held_by_issue(c: cache_t; r: region_t): boolean;
begin
  for b: block_t do
    if (blocks[b].state = B_ISSUE | blocks[b].state = B_DRAIN) & blocks[b].region[c] = r then
      return true;
    endif;
  endfor;
  return false;
end;

function held_in_flight(c: cache_t; r: region_t): boolean;
begin
  for b: block_t do
    if blocks[b].state != B_IDLE & blocks[b].state != B_RETIRED then
      if blocks[b].region[c] = r then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function free_region(c: cache_t; r: region_t): boolean;
begin
  return regions[c][r].state = R_FREE | regions[c][r].state = R_RELEASED;
end;

procedure clear_region(c: cache_t; r: region_t);
begin
  regions[c][r].state := R_FREE;
  undefine regions[c][r].tag;
  undefine regions[c][r].frame;
  undefine regions[c][r].youngest;
  for t: tile_t do
    regions[c][r].tile[t] := T_FREE;
  endfor;
end;

procedure clear_block(b: block_t; s: block_state_t);
begin
  blocks[b].state := s;
  undefine blocks[b].key;
  undefine blocks[b].region;
end;

-- START

startstate "reset"
begin
  frame := 0;
  for c: cache_t do
    for r: region_t do
      clear_region(c, r);
    endfor;
    undefine pending[c];
    pending_count[c] := 0;
    next_line[c] := 0;
    undefine memory[c];
    memory_count[c] := 0;
    credit[c] := LANDING_BEATS;
    undefine landing[c];
    landing_tiles[c] := 0;
    landing_beats[c] := 0;
    credit_return[c] := 0;
  endfor;
  for b: block_t do
    clear_block(b, B_IDLE);
  endfor;
  prefetch_next := 0;
  issue_next := 0;
  retire_next := 0;
  undefine skid;
  skid_count := 0;
end;

-- PREFETCHER

-- The next block takes one key in both caches, since both footprints follow
-- one vector. A key that matches a tag shares that region. Any other key
-- takes a free region, and the block waits while either cache has none.
function tagged(c: cache_t; r: region_t; k: key_t): boolean;
begin
  if regions[c][r].state = R_FREE then
    return false;
  endif;
  return regions[c][r].tag = k;
end;

function can_take(c: cache_t; r: region_t; k: key_t): boolean;
begin
  return tagged(c, r, k)
         | (free_region(c, r) & forall s: region_t do !tagged(c, s, k) endforall);
end;

procedure take(c: cache_t; r: region_t; k: key_t; p: block_t);
begin
  if tagged(c, r, k) then
    if regions[c][r].state = R_RELEASED then
      regions[c][r].state := R_VALID;
      regions[c][r].youngest := p;
    elsif FREE_ON_YOUNGEST then
      regions[c][r].youngest := p;
    endif;
  else
    assert !held_in_flight(c, r) "region given away while a block in flight holds it";
    clear_region(c, r);
    regions[c][r].state := R_REQUESTED;
    regions[c][r].tag := k;
    regions[c][r].frame := frame;
    regions[c][r].youngest := p;
  endif;
  blocks[p].key[c] := k;
  blocks[p].region[c] := r;
end;

ruleset k: key_t; r0: region_t; r1: region_t do
  rule "take regions"
    prefetch_next < BLOCKS & prefetch_next <= issue_next + AHEAD
    & can_take(0, r0, k) & can_take(1, r1, k)
  ==>
  begin
    take(0, r0, k, prefetch_next);
    take(1, r1, k, prefetch_next);
    blocks[prefetch_next].state := B_FETCH;
    prefetch_next := prefetch_next + 1;
  endrule;
endruleset;

-- Tiles of a region are requested in order. The top turns each request
-- into two bursts on the cache's ARID, first line then second.
ruleset c: cache_t; r: region_t do
  rule "request tile"
    pending_count[c] < OUTSTANDING
    & (regions[c][r].state = R_REQUESTED | regions[c][r].state = R_FILLING)
    & exists t: tile_t do regions[c][r].tile[t] = T_FREE endexists
  ==>
  var
    t: tile_t;
    n: memory_count_t;
  begin
    t := TILES - 1;
    for u: tile_t do
      if regions[c][r].tile[TILES-1-u] = T_FREE then
        t := TILES - 1 - u;
      endif;
    endfor;
    regions[c][r].tile[t] := T_REQUESTED;
    pending[c][pending_count[c]].region := r;
    pending[c][pending_count[c]].tile := t;
    pending_count[c] := pending_count[c] + 1;

    n := memory_count[c];
    assert n + 2 <= 2*OUTSTANDING "more bursts outstanding than requests allow";
    for l: line_t do
      memory[c][n+l].key := regions[c][r].tag;
      memory[c][n+l].tile := t;
      memory[c][n+l].line := l;
    endfor;
    memory_count[c] := n + 2;
  endrule;
endruleset;

-- TOP AND FRAME MEMORY

-- Returns keep order per ARID and interleave in any way across ARIDs.
ruleset c: cache_t do
  rule "return beat"
    memory_count[c] > 0 & skid_count < SKID_BEATS
  ==>
  begin
    skid[skid_count].cache := c;
    skid[skid_count].beat := memory[c][0];
    skid_count := skid_count + 1;
    for i: 0..2*OUTSTANDING-2 do
      memory[c][i] := memory[c][i+1];
    endfor;
    undefine memory[c][2*OUTSTANDING-1];
    memory_count[c] := memory_count[c] - 1;
  endrule;
endruleset;

-- The return store keeps a queue per cache over one array. The oldest beat
-- of a cache goes to its stripe against a credit, and a beat without one
-- holds no other cache's beats. The stripe matches it to the oldest request
-- of its cache.
ruleset c: cache_t do
rule "send beat"
  credit[c] > 0 & exists i: 0..SKID_BEATS-1 do i < skid_count & skid[i].cache = c endexists
==>
var
  b: beat_t;
  q: request_rec;
  r: region_t;
  t: tile_t;
  n: credit_t;
  found: boolean;
begin
  found := false;
  for i: 0..SKID_BEATS-1 do
    if !found & i < skid_count & skid[i].cache = c then
      found := true;
      b := skid[i].beat;
    endif;
    if found & i < SKID_BEATS-1 then
      skid[i] := skid[i+1];
    endif;
  endfor;
  undefine skid[SKID_BEATS-1];
  skid_count := skid_count - 1;
  credit[c] := credit[c] - 1;

  if pending_count[c] = 0 then
    error "beat with no request";
  endif;
  q := pending[c][0];
  r := q.region;
  t := q.tile;
  if b.key != regions[c][r].tag | b.tile != t | b.line != next_line[c] then
    error "beat out of order";
  endif;
  if landing_beats[c] = LANDING_BEATS then
    error "landing buffer overflow";
  endif;
  landing_beats[c] := landing_beats[c] + 1;

  if b.line = 0 then
    if regions[c][r].tile[t] != T_REQUESTED then
      error "first line for a tile not requested";
    endif;
    regions[c][r].tile[t] := T_FILLING;
    if regions[c][r].state = R_REQUESTED then
      regions[c][r].state := R_FILLING;
    endif;
    n := landing_tiles[c];
    landing[c][n].region := r;
    landing[c][n].tile := t;
    landing[c][n].lines := 1;
    landing_tiles[c] := n + 1;
    next_line[c] := 1;
  else
    if regions[c][r].tile[t] != T_FILLING then
      error "second line for a tile not filling";
    endif;
    n := landing_tiles[c] - 1;
    assert landing[c][n].region = r & landing[c][n].tile = t & landing[c][n].lines = 1
      "second line without its first";
    landing[c][n].lines := 2;
    for i: 0..OUTSTANDING-1 do
      if i < OUTSTANDING-1 then
        pending[c][i] := pending[c][i+1];
      endif;
    endfor;
    undefine pending[c][OUTSTANDING-1];
    pending_count[c] := pending_count[c] - 1;
    next_line[c] := 0;
  endif;
end;
endruleset;

ruleset c: cache_t do
  rule "credit arrives"
    credit_return[c] > 0
  ==>
  begin
    credit_return[c] := credit_return[c] - 1;
    if credit[c] = LANDING_BEATS then
      error "credit returned beyond the landing buffer";
    endif;
    credit[c] := credit[c] + 1;
  endrule;
endruleset;

-- STRIPE

-- Half fills need both lines of a tile. Both lines leave the landing buffer
-- with the tile's last half fill, and each returns a credit.
ruleset c: cache_t do
  rule "fill tile"
    landing_tiles[c] > 0 & landing[c][0].lines = 2
  ==>
  var
    r: region_t;
    t: tile_t;
  begin
    r := landing[c][0].region;
    t := landing[c][0].tile;
    if held_by_issue(c, r) then
      error "fill into a region held by an issued block";
    endif;
    if regions[c][r].tile[t] != T_FILLING then
      error "fill into a tile not filling";
    endif;
    regions[c][r].tile[t] := T_VALID;
    if region_complete(c, r) then
      regions[c][r].state := R_VALID;
    endif;

    for i: 0..LANDING_BEATS-1 do
      if i < LANDING_BEATS-1 then
        landing[c][i] := landing[c][i+1];
      endif;
    endfor;
    undefine landing[c][LANDING_BEATS-1];
    landing_tiles[c] := landing_tiles[c] - 1;
    landing_beats[c] := landing_beats[c] - 2;
    credit_return[c] := credit_return[c] + 2;
  endrule;
endruleset;

-- SEQUENCER

-- Blocks issue in order, one at a time, once every tile of their regions is valid.
rule "issue block"
  issue_next < BLOCKS
  & blocks[issue_next].state = B_FETCH
  & forall c: cache_t do region_complete(c, blocks[issue_next].region[c]) endforall
==>
begin
  blocks[issue_next].state := B_ISSUE;
  for c: cache_t do
    regions[c][blocks[issue_next].region[c]].state := R_IN_USE;
  endfor;
end;

-- After its last position issues, a block drains until that position's
-- last possible refetch, and the next block may issue meanwhile.
rule "last position issued"
  issue_next < BLOCKS & blocks[issue_next].state = B_ISSUE
==>
begin
  blocks[issue_next].state := B_DRAIN;
  issue_next := issue_next + 1;
end;

rule "retire block"
  retire_next < BLOCKS & blocks[retire_next].state = B_DRAIN
==>
var
  b: block_t;
  r: region_t;
begin
  b := retire_next;
  blocks[b].state := B_RETIRED;
  for c: cache_t do
    r := blocks[b].region[c];
    if regions[c][r].youngest = b then
      regions[c][r].state := R_RELEASED;
      undefine regions[c][r].youngest;
    elsif held_by_issue(c, r) then
      regions[c][r].state := R_IN_USE;
    else
      regions[c][r].state := R_VALID;
    endif;
  endfor;
  clear_block(b, B_RETIRED);
  retire_next := retire_next + 1;
end;

-- FRAME START

rule "frame start"
  retire_next = BLOCKS
==>
begin
  assert forall c: cache_t do
           pending_count[c] = 0 & memory_count[c] = 0
           & landing_beats[c] = 0
         endforall & skid_count = 0
    "frame ended with tiles in flight";
  frame := 1 - frame;
  if CREDITS_AT_FRAME then
    for c: cache_t do
      credit[c] := LANDING_BEATS;
    endfor;
  endif;
  for c: cache_t do
    for r: region_t do
      if CLEAR_AT_FRAME then
        clear_region(c, r);
      endif;
    endfor;
  endfor;
  for b: block_t do
    clear_block(b, B_IDLE);
  endfor;
  prefetch_next := 0;
  issue_next := 0;
  retire_next := 0;
end;

-- CHECKS

-- Ownership: a region that a block in flight holds keeps that block's key
-- and the frame's data until the block retires.
invariant "ownership"
  forall b: block_t do
    forall c: cache_t do
      (blocks[b].state != B_IDLE & blocks[b].state != B_RETIRED
       & !isundefined(blocks[b].region[c]))
      ->
      (regions[c][blocks[b].region[c]].state != R_FREE
       & regions[c][blocks[b].region[c]].state != R_RELEASED
       & regions[c][blocks[b].region[c]].tag = blocks[b].key[c]
       & regions[c][blocks[b].region[c]].frame = frame)
    endforall
  endforall;

-- Data: an issued block reads only valid tiles of its own regions.
invariant "data"
  forall b: block_t do
    forall c: cache_t do
      (blocks[b].state = B_ISSUE | blocks[b].state = B_DRAIN)
      ->
      (region_complete(c, blocks[b].region[c])
       & regions[c][blocks[b].region[c]].state = R_IN_USE)
    endforall
  endforall;

invariant "credits"
  forall c: cache_t do
    credit[c] + landing_beats[c] + credit_return[c] = LANDING_BEATS
  endforall;
