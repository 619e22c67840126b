Frame interpolator budgets
==========================

These notes derive the main sizes and margins of the interpolator from the
figures of the Frame interpolator specification and the requirements. A
figure marked as an estimate rests on an assumption stated with it and is
to be replaced by a measured one as the flow produces them. The block time
used throughout is 256 positions at the target of 0.75 pixels per cycle,
341.3 cycles.

Reference caches
----------------

A cache holds 4 banks of 256 words of 4 pixels, 4,096 pixels. A region is
one tile column (16 pixels) of 9 line pairs (18 lines). In each bank it
takes the two words of its parity in each of its 9 lines, 18 words, so 14
regions take 252 of the 256 words (4,032 pixels) and a fifteenth would need
270. The region count is therefore the largest that the banks allow.

A block's main footprint spans 17 columns and 17 lines, which is two tile
columns and nine line pairs from ``pair0``, so two regions per cache. Under
uniform motion the next block's footprint shares one of those columns, and
each block brings one new region per cache. A candidate's footprint is two
more regions in the refetch cache, and it shares a column with the main
footprint of a horizontal neighbour whose vector it is.

.. list-table:: Regions that one block can ask for in its refetch cache
   :header-rows: 1

   * - ``BG_CANDIDATES``
     - 5
     - 6
     - 7
     - 8
     - 9
   * - main plus all candidates distinct
     - 12
     - 14
     - 16
     - 18
     - 20
   * - candidates excluded at worst
     - 0
     - 0
     - 1
     - 2
     - 3

Exclusion therefore needs at least seven candidates, each with a different
vector that passes the ``fg_dist`` test and none sharing a column.

The message model showed that four blocks hold regions at once, not three:
the block draining its last refetches, the block being issued and the two
blocks that the prefetcher runs ahead. At a foreground edge under uniform
motion, with one background vector, these four blocks need 5 main regions
and 5 background regions in the refetch cache, 10 of 14. The 4 left over
cover a block-row turn, where the first blocks of the next row start new
columns at a new ``pair0``. A block that finds no free region waits for a
retirement, which costs throughput but never correctness.

Landing buffer and credits
--------------------------

A tile is two lines of 16 pixels, four beats. A half fill needs the same
word of both lines, so the first line of a tile must wait in the landing
buffer until the second arrives. With room for one line only the second
line can never be sent, the beat at the head of the top's skid buffer holds
the shared R channel, and every stripe stops. The message model shows this
deadlock. A beat leaves the buffer when both its words are written, so 3
beats is the least that cannot deadlock, and 4 holds a whole tile. The
specification's 8 beats hold two tiles, so one tile lands while the one
before it drains.

With per-line requests and the shared return store at the top, a landing
buffer of 4 beats per cache (one two-line tile or two one-line tiles) would
save 2 x 4 x 240 = 1,920 flops per stripe, but it holds only one tile in the
credit loop and the top workload falls to 2358 pixels per kilocycle (run
store-study-1). The design keeps ``LANDING_DEPTH`` = 8.

Credits start at 8 and are never reloaded at frame start, because a credit
pulse can still be crossing when the next frame begins (the model's variant
that reloads them overflows the count). Only ``rst_n``, which resets both
sides, returns them to 8.

A tile's credits come back together. The top sends its four beats, taking a
credit for each, and they cross two registered boundaries into the landing
buffer. As both lines of a word arrive, the tile's four half fills go into
idle banks, and two cycles after the last of them the stripe sends four credit
pulses in consecutive cycles, which the top registers before it counts them.
Eight credits thus keep two tiles of one cache in this loop at a time.

A cache needs about 0.13 beats per cycle at full rate (36 beats of its main
column and a quarter of a candidate column per block time). Eight credits
carry that rate as long as the loop, with the wait for idle banks, stays
under about 60 cycles. Where the first fetches spread over the words of a
cache, the port schedule model kept the wait from a tile's landing to its
last half fill under 20 cycles, and under 26 with output credit stalls. The
wait has no such bound where every first fetch of a block clamps into one
word of a cache, as at a frame edge. That block reads one word parity in
every cycle, and the half fills of that parity wait until its reads end, so
the cache takes no beat for about a block time. The stripe bench's edges run
shows 465 cycles from a tile's last beat to its last half fill (run
readiness-rule-1). The prefetcher runs two blocks ahead, so the blocks of
such a row lose only the cycles in which the next block's tiles fill after
the reads end. Credits also limit a burst of returns to one cache, which
then holds the shared R channel behind it (read path study of the top's
workload).

AXI bandwidth
-------------

Main footprints fetch one new column of 9 tiles, 36 beats, per block and
cache. A block row of a stripe also fetches one column beyond its 120
blocks, so main tiles cost 4 stripes x 2 caches x 36 x 121/120 = 290.4
beats per block time. This is the plan's 1.14 fetched pixels per output
pixel (18 lines for 16, 121 columns for 120).

Candidate tiles are fetched only for inconsistent blocks, only in the
refetch cache and only for eligible candidates. With a background vector
from the west or east neighbour, the candidate footprint shares one column
with that neighbour's resident main region and brings one new column, 36
beats. Vector rows add 2 fields x 60 beats per block row of the frame, one
beat per block time.

.. list-table:: Port load at 0.75 pixels per cycle per stripe
   :header-rows: 1

   * - case
     - beats per block time
     - beats per cycle
     - stripe rate that the port allows
   * - main footprints only
     - 291.4
     - 0.854
     - 0.88
   * - 25% inconsistent blocks, one new candidate column each
     - 327.4
     - 0.959
     - 0.78
   * - 25% inconsistent blocks, two new candidate columns each
     - 363.4
     - 1.065
     - 0.70

With one new candidate column per inconsistent block the port carries
3.0 Gpixel/s with 4% in hand, 30.7 GB/s from frame memory (20.5 GB/s at
the 2.0 Gpixel/s that 60 frames per second need). The budget allows on
average 1.4 new candidate columns per inconsistent block at 25%
inconsistent blocks. A background vector taken from a north or south
neighbour, or several distinct background vectors in one block, costs two
columns each, and a workload made mostly of those would hold the stripes
under 0.75.

Read port after the revision
----------------------------

The first pass fetched 80 beats per block in the top workload (70 for main
footprints and 10 for candidate tiles) and reached 2400 pixels per kilocycle
with the R channel busy 726 cycles in 1000 (signoff-top-6). Those figures
imply 726 / 9.375 = 77.4 beats per block, not 80, because the two were
counted over different spans. From this revision both are counted as R
handshakes over the same blocks, and ``B`` below counts every handshake,
vector rows included (0.25 beats per block: 120 beats per block row of 480
blocks).

At 3000 pixels per kilocycle the four stripes retire 3000 / 256 = 11.7
blocks per 1000 cycles, so the R channel carries 11.7 x ``B`` beats per 1000
cycles.

==========================================  =====  ======================
case                                        ``B``  R busy per 1000 cycles
==========================================  =====  ======================
first pass, as counted                      80     938
first pass, implied by its busy figure      77.4   907
limit of the revision                       75     879
aim of the revision                         70     820
expected, main 66 and candidates 5          71.3   836
==========================================  =====  ======================

We hold the port at most 88% busy at 3000 in the top workload, whose mix is
not eased, so ``B`` must stay at 75 or below, and we aim at about 70. A
return that beats can pass reached only 2987 in the read path study at 905
cycles in 1000 (run throughput-1), because the four stripes start each frame
together and fetch in step, and the 12% left is what absorbs those bursts.

Return store
------------

The store must absorb the burst of returns that one cache takes while that
cache drains slowly. A new main tile column is 36 beats for one cache. With
``TILE_CREDITS`` of 4 the cache holds one tile in its credit loop: a beat
needs about 3 cycles to land, its tile at least 4 half fills, then 2 cycles
to the first credit pulse, 4 pulses and 1 cycle to count them, about 16
cycles for 4 beats (estimate). The cache then drains about 0.25 beats per
cycle while R brings up to one, so a column's 36 beats leave about 27 in the
store, and other destinations' beats must still find room. Hence the planned
32 entries.

===========================================  =======
use of the 32 entries                        beats
===========================================  =======
forward and backward vector queues, capped   8
shared by the eight tile queues              24 to 32
===========================================  =======

The vector queues take their places only while their bursts are in flight,
so the tile queues can use all 32 entries between vector fetches. In the
read path study (run throughput-1, 80 beats per block) a 32-beat store
reached 2947 pixels per kilocycle and an unbounded one 2987, with one queue
holding up to 89 beats. The size and the landing depth are confirmed by the
same study on the revised fetch rules, as the smallest that hold 3000 with 3%
in hand. ``STORE_BEATS`` and ``TILE_CREDITS`` are parameters so that it can
build 4 and 8. On the stripe as it was before those rules, the built store
gave 2942 pixels per kilocycle with 8 credits and 2168 with 4 (run
store-bench-1), so the credit loop estimate above is optimistic. On the
revised stripe the study (run store-study-1) gave 2358 at a depth of 4 and
3033 at 8 with 32 beats, 3070 with 48 and 3074 with 64, so the design takes
32 beats and a depth of 8. No size holds 3000 with 3% in hand, since the
stripes' own issue rate with 280 occluded pixels per mille is about 3125
(estimate).

The store costs its flops and its read select, since its entries are written
under clock gates (estimate):

=========================================  ======
part                                       cells
=========================================  ======
entries, 32 x 248 flops                    7,936
read select, 248 bits of 32 to 1           2,700
queues, free places, credits, control      1,200
total                                      about 12,000
=========================================  ======

The vector cap costs the vector fetch its speed, not the port's. A row of 60
beats goes as 15 bursts of 4, one burst per read latency, about 1,900 cycles
at 120 and 4,100 at 265, against a block row time of 41,000 cycles for a
stripe. At frame start rows 0 and 1 arrive about 3,900 cycles after the
first request at 120 cycles.

Prefetch lead and read latency
------------------------------

The prefetcher may take block b+2 as soon as block b starts to issue, and
the 14 regions leave room for its new columns without waiting for a
retirement. Block b+2 must be ready when block b+1 finishes, two block times
(682.7 cycles) later. With the four stripes in step, their requests for one
block time reach the port together, and the port then needs 327.4 cycles to
return them.

.. list-table:: Lead of block b+2, stripes in step
   :header-rows: 1

   * - step
     - cycles
   * - footprints and keys from the vector window (the ready allowance
       after the ninth vector beat)
     - 64
   * - request to the top, arbiter, AR register
     - 3
   * - frame memory read latency, AR handshake to first R beat
     - L
   * - one block time of returns for all four stripes
     - 327.4
   * - R input register, return store, broadcast to the stripe
     - 4
   * - last tile beat to ready, half fills behind the refetches of the block
       before (see Latency)
     - 20
   * - total, at most 682.7
     - 418.4 + L

The design therefore tolerates a read latency L of about 265 cycles, or 276
where the last tile's half fills find idle banks and it is ready 8 cycles
after its beat. The table keeps the first pass's port load of 327.4
beats per block time. At the revision's limit of 75 beats per block it is
300, which would allow about 290 cycles, so 265 is the figure that the
specification states, with that in hand. The AR channel is not on the path: four stripes
request at most 108 tiles, 216 bursts, per block time, which leave the port
before the returns of the first ones have ended. The 32 tiles that a cache
may keep outstanding cover 18 tiles per block for 265 cycles with room to
spare. The top's workload goal is measured at a read latency of 120 cycles, and a
second workload run is made at 265.

Stripe throughput
-----------------

Each occluded position costs one empty issue slot, so a stripe issues
1/(1+f) positions per cycle when its blocks are ready: 0.80 at f = 0.25,
against the target of 0.75. The target holds up to f = 1/3.

Fills take no slot. A block brings 36 half fills per cache for its main
column and, when inconsistent, 36 more for a candidate column, 0.14 to 0.18
half fills per position. A first fetch whose footprint columns lie in one
word leaves the other word parity idle, and a refetch leaves the other cache
wholly idle. Where footprints spread over the words, three positions of four
leave a parity idle, so each cache has about 0.75 chances per position for
its fills, four times what it needs. Where every footprint of a block clamps
into one word, one parity of that cache has no chance until the block's
reads end (see Landing buffer and credits).

Latency
-------

=======================================  ========  ======  ======
figure                                   design    bound   margin
=======================================  ========  ======  ======
entry to ``pix_`` handshake              19        22      3
first fetch to refetch at the macro      8         10      2
=======================================  ========  ======  ======

From the decision registered at E7 to the macro pins at E10 the refetch
takes one stage each for its position, its selects and its address. The
split macros keep the cache read at one cycle, so the rebanking uses none
of the two cycles of margin.

A block is ready 8 cycles after its last tile beat only when that tile's
half fills find idle banks. When the previous block ends with occluded
positions, its refetches can read both parities of the refetch cache for 8
cycles after its last issue, and a tile waiting ahead in the landing buffer
takes 4 more half fills. The last half fill then comes about 19 cycles after
the beat: 2 to land, 8 of refetches, 8 half fills and 1 to register ready.
Behind a block whose first fetches hold one parity, it comes only after that
block's reads. The specification's ready cycle therefore has a third term,
the first credit pulse of the block's last tile, which the stripe sends two
cycles after that tile's last half fill. With it, entry stays exact at the
ports, and so does the latency of 19. In the stripe bench's readiness run
a block was ready 8 cycles after its last beat at 8 landing places and 9 at
4, in both cases at its specified ready cycle at the latest (run
readiness-rule-1).

Clock insertion
---------------

=====================================  =======
part                                   ps
=====================================  =======
top trunk, ``clk`` pin to each stripe  250
stripe tree to flops, gates, macros    300
margin                                 50
total, against the cap                 600
=====================================  =======

The trunk is balanced across the four stripe pins, and the top's own flops
and macros are delayed to the stripes' mean sink arrival, so the skew of
100 ps is shared between the trunk's imbalance and each stripe's own skew.
The fabric and the panel timing block balance their interface flops to the
same 600 ps, so the external port budgets below need no insertion term.

Port budgets
------------

Ports between the top and a stripe are registered on both sides. Each side
has half the period, 500 ps, counted from the mean clock arrival, and 30 ps
of setup uncertainty comes off it, leaving 470 ps for a flop and a short
wire on each side. The top's registers for each stripe sit in the north
strip above it, so the wire across the boundary is short.

=================  ==============  ===================================
port               external delay  left inside the block (less 30 ps)
=================  ==============  ===================================
``axi_*``          450 ps          520 ps
``pixN_*``         400 ps          570 ps
``frame_sync``     350 ps          620 ps
``ring_*``         4 ns            5.97 ns of the 10 ns ring period
=================  ==============  ===================================

Static IR drop
--------------

At 0.63 V the 3% limit is 18.9 mV per rail, shared as 1.0% (6.3 mV) to the
stripe and 2.0% (12.6 mV) to the top, since the drops add. The stripe's own
run is fed where the top's via stacks land on its M6 straps, so the drop
along those straps is in the stripe's share. Scaling the estimate of
7.8 mV at a 50 um feed spacing with the square of the spacing gives 3.4 mV
at 33 um, 54% of the stripe's share, which leaves 2.9 mV for the rails and
vias (estimate). The top's run carries the stripes' current through M8 and
M9: at least 32 mW of macros per stripe (16 at 2.0 mW) and the stripe's
cells, plus 8 mW for its own two vector SRAMs.

For the top's share each stripe copy must be loaded at the same via stacks,
not at its own pins. The sign-off analysis draws a hardened block's current
where its supply pins meet the block's centre line, which adds the drop
along the stripe's M6 between the via stacks and that line to the top's
figure. The project's own run (``make top-ir-drop``) therefore loads each
copy at its via stacks with the power of the stripe's own run, each cell at
the nearest stack and each memory spread over the stacks above it, and
adds the two levels. On the final layouts (run ir-1, from the sign-off runs
signoff-stripe-6 and signoff-top-6):

=====  ==============  ================  ===============  ===========
rail   stripe (1.0%)   top, sign-off     top, own run     sum (3%)
=====  ==============  ================  ===============  ===========
VDD    0.746%          1.665%            0.534%           1.28%
VSS    0.763%          1.588%            0.706%           1.47%
=====  ==============  ================  ===============  ===========

The own run gives the sign-off analysis's figure when it loads the stripes
at their pins as that does (1.664% for VDD, 1.587% for VSS), so the difference comes from
the loading alone. M8 and M9 take M7's sheet resistance, since the
platform gives them none.

Floorplan area
--------------

The stripe is 100 x 210 um, 21,000 um². Its 16 ``fakeram_256x64`` of
16.72 x 42 um take 11,236 um², four columns of four that are 67 um wide and
168 um tall, which leaves 9,764 um² before any keep-out.

The kit's LEF gives the scan flop ``SDFHx1`` as 1.350 x 0.270 um
(0.365 um²) and the common two- and three-input gates at 0.058 to 0.131 um²,
about 0.08 um² on average. The specification fixes much of the stripe's
storage, so we count its flops from it (estimate).

=========================================================  ======
storage                                                    flops
=========================================================  ======
landing buffers, 2 x 8 beats x 240 bits                    3,840
vector window, 4 blocks x 9 beats x 62 bits                2,232
read registers, 2 caches x 4 banks x 120 bits              960
output FIFO, 32 x 30 bits                                  960
region tags, valid bits and holders, 2 x 14 regions        920
outstanding requests, 2 x 32                               510
pipeline E1 to E18, candidate costs, control               2,600
total                                                      12,000
=========================================================  ======

With 12,000 flops among the 26,000 cells the average cell is 0.21 um², and
the cells with their taps (about 90 um²) cover 5,590 um². That is 57% of
the area left by the macros with no keep-out at all, and 68% with a 1 um
keep-out around each column of macros (8,270 um² left). The 52% starting
figure would need about 10,750 um² besides the macros and keep-outs, an
outline of about 100 x 235 um. With the 7,600 flops that a chain length of
1,900 implies, the cells cover 4,330 um² and 52% holds with a keep-out of
up to about 0.9 um around each column. The flop count of the first
synthesis decides between the two, and the outline or the utilisation
figure moves with it.

The first synthesis decided for the larger count, and the outline was frozen
at 113.2 x 240 um (27,168 um²) for 52% with the cells of RTL freeze. The read
path revision's cells and taps cover 7,608 um² (stripe-outline-1); at 52% they
need about 14,600 um² of rows. The outline revision's stripe is 118.8 x
243 um (28,868 um², under the specification's 29,800): 14,345 um² of rows,
0.529 at the start of placement (stripe-outline-2, 7,586 um² of cells and
taps). The top that holds four of them in a row,
with the west column and a 48 um north strip, is 576.72 x 299 um
(172,439 um², under 172,500).

Scan chains
-----------

Each stripe has four chains, so 12,000 flops give chains of about 3,000
(1,900 at the plan's count). At 100 MHz a chain of 3,000 flops shifts in
30 us. The top's two core chains and its ring chain are kept no longer than
the stripe chains, so the stripes set the shift time. The chains invert at
every flop, since ``SDFH`` has only an inverted output.
