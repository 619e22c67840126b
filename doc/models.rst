Frame interpolator protocol models
==================================

The reference caches depend on two protocols that are easy to get wrong and
hard to see in a bench: the exchange of tile requests, AXI returns and
credits that fills the regions, and the cycle-by-cycle use of the cache
banks by first fetches, refetches and half fills. Each has a small Murphi
model in ``model/``, checked with Rumur before the cache RTL is written.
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
  lines of each tile in order per ARID and interleaves ARIDs freely, into a
  skid buffer that the two caches share.
* The top sends the head beat only against a credit for its cache. The
  stripe matches it to its oldest request, keeps the first line of a tile
  until the second lands, writes the tile, and returns one credit per line.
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
frame, 2 outstanding tiles per cache, a skid buffer of 2 beats, and a
landing buffer and credit of 4 beats. A tile is two one-beat lines here, so
4 beats hold two tiles, as the design's 8 beats hold two tiles of four.

The model leaves out the vector requesters (ARID 8 and 9), candidate keys
and the exclusion rule, the cache banks (a complete tile is written at
once, and the port schedule model covers the banks) and all timing. It has
no reset, since ``rst_n`` clears both ends of every channel together. It has
no liveness property either: every rule uses up a finite amount of work
within a frame, so a run that does not deadlock reaches the next frame.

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

=================================  ==================================  ===========  ======
run                                outcome                             states       time
=================================  ==================================  ===========  ======
``messages``                       no error                            1,917,470    43 s
``messages_one_line``              deadlock (expected)                 1,245        0 s
``messages_first_holder``          ownership fails (expected)          146          0 s
``messages_keep_tags``             ownership fails (expected)          176,230      4 s
``messages_reload_credits``        credits fail (expected)             153,221      3 s
``port_schedule``                  no error, ``FILL_BOUND`` 20         4,211,447    106 s
``port_schedule_no_empty_slot``    fetches meet (expected)             3,283        0 s
``port_schedule_early_release``    early release (expected)            38,009       1 s
``port_schedule_idle_fills``       half fill starved (expected)        246,700      4 s
``port_schedule_stalls``           no error, ``FILL_BOUND`` 26         15,810,539   438 s
=================================  ==================================  ===========  ======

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
  credit stalls. The longest waits come when a second tile lands right
  behind a first, a block ends and the next begins on footprints that read
  parity 0, and eight occluded positions in a row then refetch from both
  parities of the same cache. A block's last tile can therefore be written
  well after the 8 cycles that the ready allowance gives it.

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
