Frame interpolator protocol models
==================================

The reference caches depend on two protocols that are easy to get wrong and
hard to see in a bench: the exchange of tile requests, AXI returns and
credits that fills the regions, and the cycle-by-cycle use of the cache
banks by first fetches, refetches and half fills. Each has a small Murphi
model in ``model/``, checked with Rumur before the cache RTL is written.
The top's shared return store has a third model of its own, written before
the store's RTL.
``make model`` (or ``make -C model``) generates, compiles and runs both, and
then runs each deliberately broken variant, which must fail on the check
that guards it. A model that runs past 300 seconds fails.

Message model
-------------

``model/messages.m`` holds one stripe with its two caches, each on its own
ARID, and the top's return path between them and frame memory.

* The prefetcher takes blocks in order, at most two ahead of the block
  being issued. Each block asks for one region key, the same in both
  caches. A key that matches a tag shares the region, and any other key
  takes a free region or waits.
* A region's tiles are requested in order. Frame memory returns the two
  lines of each tile in order per ARID and interleaves ARIDs freely, into the
  return store that the two caches share.
* The top keeps the beats in a queue per cache and sends the oldest beat of
  any cache that has a credit. The stripe matches it to its oldest request,
  keeps the first line of a tile until the second lands, writes the tile,
  and then returns the tile's credits together.
* Regions move through free, requested, filling, valid, in use and
  released, and tiles through free, requested, filling and valid. A block
  issues when all its tiles are valid, drains, and retires in order. When
  every block has retired the next frame starts.

A beat that arrives for a tile in the wrong state, with no request, out of
order or into a full buffer, and a credit beyond the buffer's size, are
errors. The invariants check ownership (a region held by a block in flight
keeps that block's key and this frame's data), data (an issued block reads
only valid tiles of its own regions) and the credit count, and Rumur
reports any deadlock.

The size is the smallest at which requests collide on every resource:
2 caches, 2 regions per cache, 1 tile per region, 3 keys, 4 blocks per
frame, 2 outstanding tiles per cache, a return store of 2 beats, and a
landing buffer and credit of 2 beats. A tile is two one-beat lines here, so
2 beats hold one whole tile, as the design's 4 beats do.

The model leaves out the vector requesters (ARID 8 and 9), candidate keys
and the exclusion rule, the cache banks (a complete tile is written at
once, and the port schedule model covers the banks) and all timing. It has
no reset, since ``rst_n`` clears both ends of every channel together. It has
no liveness property either: every rule uses up a finite amount of work
within a frame, so a run that does not deadlock reaches the next frame.

Return store model
------------------

``model/return_store.m`` holds the top's return path from the requests to
the destinations: two caches (each on its own ARID) and one vector row,
frame memory in order per ARID, the input register with the beat behind it,
and the store as the RTL builds it, one array of entries with a linked list
for each destination's queue and a free flag per entry.

* A cache requests tiles of one or both lines (``rd_req_lines`` of 1, 2 or
  3), each line one beat here. Its landing buffer and credit are 2 beats,
  one whole tile, and it returns one credit per beat that a tile brought,
  once the whole tile is written.
* The vector requester asks for a burst only when its reserved places allow
  it. Its row buffer has one slot and always drains.
* A beat is taken from R only while the store has a free place for it and
  for every beat already taken. Any queue whose head has a credit may send,
  in any order, which includes the design's round robin.
* ``rst_n`` may be asserted once, in any state. It clears frame memory's
  side, the stripes and the requesters, empties the store and returns the
  credits. No rule but the release fires while it is asserted.

A beat that its destination does not expect (no request, another frame,
out of order) is an error, and so are a beat that finds the store full, an
overflow of a landing buffer or a vector slot, and a credit beyond the
buffer. The invariants check ownership (every used entry is in exactly one
queue, its own destination's, and each list ends at its queue's tail), the
vector queue's cap, the credit count of each destination, and deadlock.
Rumur's own deadlock check cannot see past the reset rule, which is enabled
in every state, so the model states deadlock as an invariant over the
guards of the other rules. Cover properties fail the run unless the store
is seen full of one cache's beats, the vector queue at its cap, a one-line
tile written, and ``rst_n`` asserted with the store full.

The size is 3 entries, 2 caches of 2 tiles per frame with 2 outstanding,
2 vector beats per frame with a cap of 1, and one reset. Three entries are
the fewest that one cache can fill while the other two destinations have
beats in flight.

It leaves out timing (the registered ``axi_rready``, the round robin's
fairness and the pipeline of the read select), beats of two per line, more
than two caches, error responses, since an error beat is stored and sent
like any other, and the regions, which the message model covers.

Port schedule model
-------------------

``model/port_schedule.m`` runs one rule per clock cycle through the stages
of the pipeline that touch the banks of one cache: the first fetch at E2,
the occlusion decision registered into E8, where the sequencer leaves the
slot empty, the refetch selects at E9 and the refetch at E10. Blocks of 8
positions step through the word pattern of their footprints (a word's last
column reads both parities), starting at any phase. Tiles land in block
order when the landing buffer has room, and the half fill of the next cycle
is chosen from the selects at E1 and E9: the oldest waiting word whose
parity the read leaves idle. A block becomes ready when its half fills are
written, and retires, releasing its region, in the cycle after its last
position leaves E10.

The model checks that a first fetch and a refetch never meet, that no bank
is read and written in one cycle, that a read finds its region filled and
still held, that a region is not released while a position of its block is
in the pipeline, and that every landed tile is written within a bound
(``FILL_BOUND``).

It models one cache and takes every refetch into it, each reading both
parities, which is the hardest case for its fills. The other cache sees
the same pattern. Three block slots are modelled (draining, issuing and
filling), with one tile of two half fills per block. A new phase at every
8 positions makes block boundaries far more frequent than in the design,
where a block is 32 periods of the word pattern, so the fill bound found
here is an upper bound for the design's pattern. Output credit stalls at E0
make the model too large for five minutes, so they run on their own
(``make -C model stalls``, limit 900 seconds).

Results
-------

====================================  ===============================  ==========  =====
run                                   outcome                          states      time
====================================  ===============================  ==========  =====
``messages``                          no error                         505,086     11 s
``messages_one_line``                 deadlock (expected)              1,243       0 s
``messages_first_holder``             ownership fails (expected)       7,434       1 s
``messages_keep_tags``                ownership fails (expected)       105,475     3 s
``messages_reload_credits``           credits fail (expected)          99,760      2 s
``return_store``                      no error, every cover reached    4,455,578   93 s
``return_store_uncounted_input``      beat lost (expected)             10,159      0 s
``return_store_no_reservation``       vector cap fails (expected)      2,339       0 s
``return_store_credits_per_tile``     credits fail (expected)          315         0 s
``return_store_reset_keeps_beats``    beat with no request (expected)  702         0 s
``return_store_reset_keeps_credits``  credits fail (expected)          367         0 s
``port_schedule``                     no error, ``FILL_BOUND`` 20      4,211,447   106 s
``port_schedule_no_empty_slot``       fetches meet (expected)          3,283       0 s
``port_schedule_early_release``       early release (expected)         38,009      1 s
``port_schedule_idle_fills``          half fill starved (expected)     246,700     4 s
``port_schedule_stalls``              no error, ``FILL_BOUND`` 26      15,810,539  438 s
====================================  ===============================  ==========  =====

``FILL_BOUND`` is tight: the schedule model fails with 19, and with 25 when
stalls are on. Times are with two threads. A variant stops at its first
error, so the states it explores before that vary from run to run.

What the models found
---------------------

* A landing buffer of one line deadlocks. The first line of a tile lands,
  the credit is spent, and the second line waits at the head of the skid
  buffer with no credit, holding the R channel for both caches.
* A region must be freed when its youngest holder retires. If it records
  only the block that first took it, blocks 0, 1 and 2 share a region,
  block 0 retires and frees it, and the next new key may take it and refill
  it under blocks 1 and 2. The design keeps the youngest holder's block
  number in each region, and since blocks retire in order, that block's
  retirement means that no holder is left.
* Frame start must not reload the credit counts. The last credit pulses of
  a frame can still be crossing when the next frame starts, and a reload
  leaves the top with more credits than the landing buffer has room.
* Frame start must clear the tags. A variant that keeps them lets the next
  frame's first block share a region that holds the previous frame's
  tiles.
* Four blocks hold regions at once, not three: the block draining its last
  refetches, the block being issued and the two that the prefetcher runs
  ahead. The region budget counts four.
* A landed tile can wait 20 cycles for its half fills, 26 with output
  credit stalls, with the model's footprints, which spread over the words.
  The longest waits come when a second tile lands right behind a first, a
  block ends and the next begins on footprints that read parity 0, and eight
  occluded positions in a row then refetch from both parities of the same
  cache. A block's last tile can therefore be written well after 8 cycles
  from its last beat, which is why the specification's ready cycle also
  counts from the tile's first credit pulse. Footprints that all clamp into
  one word, which the model does not draw, hold that parity's half fills for
  a whole block.

* The store model found no fault in the store's rules as specified. Each
  of its variants breaks one rule and fails on the check that guards it,
  which shows what the rules rest on.
* ``axi_rready`` must count the beats between R and the store. A ready that
  looks only at free places lets two beats in behind the last place, and
  the second is lost.
* The vector cap needs its places reserved at the request and held until
  the beat leaves the store. Without that, two bursts of one field returned
  back to back overfill the vector queue while its row buffer is full.
* With tiles of one line, a tile must return one credit per beat that it
  brought. A fixed count per tile leaves the top with more credits than
  the landing buffer has places.
* ``rst_n`` must empty the store and return the credits. A beat kept over
  a reset reaches a stripe that has no request for it, and credits kept
  over a reset no longer match the emptied landing buffers.
* With a queue per cache in the message model, a landing buffer of one
  whole tile (2 beats there, 4 in the design) keeps every check. One line
  still deadlocks, since the store then fills with the waiting cache's
  beats.

What had to be decided
----------------------

* A released region keeps its tag and tiles, and a later block whose key
  matches shares it again without a fetch, until the region is taken for
  another key or the frame ends.
* When the last block of a frame retires, no request, return or landed beat
  is left, because a block issues only with all its tiles valid and the
  prefetcher never runs past the frame's last block. Frame start therefore
  needs no drain.
* A cache writes at most one half fill per cycle. The choice is made a
  cycle ahead from the selects at E1 and E9 and registered.
* A block's ready flag is registered: the cycle in which its last half fill
  is written is not yet a cycle in which it may issue.
* In the model a block takes its key in both caches in one step. Taking
  them one after the other, as the prefetcher does, cannot deadlock either,
  since every region that a waiting block needs is held by an older block,
  and older blocks always retire.
* The store sends beats of one destination in arrival order, which is
  request order because AXI keeps the order of one ID, so the stripe needs
  no reordering.
* Bit 31 of every word is zero in both formats and is not stored. Bit 30
  is stored, since vector entries use it.
* A frame start leaves the store and the credits alone. The frame start
  rule asserts that nothing is left in the store or in flight.
