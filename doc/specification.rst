Frame interpolator specification
================================

The interpolator builds one 7680x4320 frame per frame sync at a programmed
temporal phase between a previous and a current source frame. It reads both
source frames and the motion estimator's two block vector fields from frame
memory over one AXI4 read port, and sends the result as four pixel streams,
one for each vertical stripe of 1,920 columns. It is built as a top level
(``interp_top``) and four copies of one hardened stripe partition
(``interp_stripe``, instances ``u_stripe0`` to ``u_stripe3`` from west to east).

This document is the reference for the RTL, the reference model and the
testbenches. Ports and registers are listed in the interface document
(Frame interpolator interface). Every figure here is normative unless it is
called a budget or an estimate.

Data formats
------------

Pixel
   30 bits, three 10-bit components of a 4:4:4 pixel. Component 0 is in
   bits 9:0, component 1 in bits 19:10 and component 2 in bits 29:20. In frame
   memory each pixel sits in a 32-bit word with bits 31:30 zero, and one
   256-bit beat holds 8 horizontally adjacent pixels of one line, pixel 0 (the
   lowest address, leftmost) in bits 31:0.

Vector entry
   31 bits for one 16x16 block: bits 10:0 horizontal displacement and
   bits 20:11 vertical displacement, both signed two's complement in quarter
   pixels, and bits 30:21 the motion estimator's unsigned block match error.
   In memory each entry sits in a 32-bit word (bit 31 zero), one block row of
   a field is ``width/16`` consecutive words, and rows are ``vec_stride``
   bytes apart.

Phase
   8-bit unsigned ``a``. The output frame lies ``a/256`` of the way from the
   previous to the current frame.

Frame geometry
   ``width`` and ``height`` in pixels, both multiples of 64 and 16 so that
   every stripe holds whole blocks. Stripe ``s`` owns columns
   ``s*width/4`` to ``(s+1)*width/4 - 1``. Full size is 7680x4320, 120 block
   columns per stripe and 270 block rows. Benches use smaller frames on the
   full-size hardware.

Pixel computation
-----------------

The order of operations and every rounding step below are exact. The
reference model and the RTL must agree bit for bit.

Phase-scaled offsets
~~~~~~~~~~~~~~~~~~~~

For a vector component ``v`` (quarter pixels) the offsets into the previous
and current frames, in sixteenths of a pixel, are::

   off_prev(v) = (-(a * v)) >>> 6
   off_cur(v)  = ((256 - a) * v) >>> 6

``>>>`` is an arithmetic shift (rounds toward minus infinity). The product is
formed at full width before the shift.

Sample position and clamping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the output pixel at absolute frame position ``(px, py)`` and an offset
pair ``(ox, oy)``::

   X = clamp(16*px + ox, 0, 16*(width-1) - 1)
   Y = clamp(16*py + oy, 0, 16*(height-1) - 1)
   xi = X >> 4,  fx = X & 15
   yi = Y >> 4,  fy = Y & 15

The 2x2 footprint is therefore always inside the frame: ``xi`` lies in
``0 .. width-2`` and ``yi`` in ``0 .. height-2``.

Bilinear sample
~~~~~~~~~~~~~~~

For each component, with ``q(x, y)`` the source pixel component::

   h0 = q(xi, yi)   * (16 - fx) + q(xi+1, yi)   * fx
   h1 = q(xi, yi+1) * (16 - fx) + q(xi+1, yi+1) * fx
   s  = (h0 * (16 - fy) + h1 * fy + 128) >> 8

Horizontal interpolation is done first at full precision, and the only
rounding is the final one. The result is 10 bits.

Main samples and match error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the output pixel in block ``b`` with ``v = fwd(b)`` (the block's own
previous-to-current entry), the previous sample ``P`` is the bilinear sample
of the previous frame at offsets ``(off_prev(v.x), off_prev(v.y))`` and the
current sample ``C`` that of the current frame at
``(off_cur(v.x), off_cur(v.y))``. The match error is::

   e = |P0 - C0| + |P1 - C1| + |P2 - C2|       (12 bits)

Block consistency and occlusion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``w = bwd(b)``, the current-to-previous entry of the same block::

   c = |v.x + w.x| + |v.y + w.y|                (13 bits)
   inconsistent = c > cons_thresh
   covered      = v.err > w.err
   occluded(p)  = inconsistent and e(p) > err_thresh

A block that is inconsistent is a block in which pixels can be occluded. An
occluded pixel is covered when ``covered`` holds for its block and uncovered
otherwise. A covered pixel is refetched from the previous frame only, an
uncovered pixel from the current frame only.

Background candidates
~~~~~~~~~~~~~~~~~~~~~

Each block has nine candidate vectors, numbered in this fixed order. The
neighbour offsets ``(dx, dy)`` are in blocks.

=====  ===============  ========  ====================
``k``  vector           (dx, dy)  error term
=====  ===============  ========  ====================
0      fwd(west)        (-1, 0)   fwd(west).err
1      fwd(east)        (1, 0)    fwd(east).err
2      fwd(north)       (0, -1)   fwd(north).err
3      fwd(south)       (0, 1)    fwd(south).err
4      fwd(north-west)  (-1, -1)  fwd(north-west).err
5      fwd(north-east)  (1, -1)   fwd(north-east).err
6      fwd(south-west)  (-1, 1)   fwd(south-west).err
7      fwd(south-east)  (1, 1)    fwd(south-east).err
8      -bwd(centre)     (0, 0)    bwd(centre).err
=====  ===============  ========  ====================

Neighbours outside the frame are replaced by the nearest block inside it
(the block index is clamped in each direction). ``(dx, dy)`` are the
table's, also for a replaced neighbour. The negation in candidate 8
saturates, so ``-(-1024)`` gives 1023 for x and ``-(-512)`` gives 511 for y.
Only the first ``BG_CANDIDATES`` candidates are used (a parameter of the
stripe, 5 to 9).

A candidate is eligible for a block when it is within the first
``BG_CANDIDATES``, is not excluded by the cache (see Exclusion rule), and::

   |vk.x - v.x| + |vk.y - v.y| >= fg_dist

so that a vector close to the foreground's own is never taken as background.

For the pixel at position ``(i, j)`` inside its block (``i`` column and
``j`` line, 0 to 15) the cost of eligible candidate ``k`` is::

   cost_k = errk + |i - (16*dx + 8)| + |j - (16*dy + 8)|

The background vector ``vb`` is the eligible candidate of least cost; ties go
to the lowest ``k``. If no candidate is eligible, ``vb = v``.

Refetch and output value
~~~~~~~~~~~~~~~~~~~~~~~~

For an occluded pixel the output is the refetched sample: for a covered pixel
the bilinear sample of the previous frame at ``(off_prev(vb.x),
off_prev(vb.y))``, for an uncovered pixel that of the current frame at
``(off_cur(vb.x), off_cur(vb.y))``. For any other pixel the output is the
blend, for each component::

   out = (P * (256 - a) + C * a + 128) >> 8

Pixel order
~~~~~~~~~~~

A stripe processes its blocks in block order: block rows from top to bottom,
blocks from left to right within a row, and the 256 pixels of a block in
raster order. Its ``pix_`` stream carries the pixels in exactly that order,
one per handshake. The panel timing block turns blocks into lines.

Stripe partition
----------------

Units
~~~~~

===========================  ====================================================
unit                         job
===========================  ====================================================
``vector_window``            accepts nine vector beats per block from ``vec_``,
                             holds them for up to four blocks in flight
``address_generator``        per-block phase-scaled offsets with one shared
                             multiplier; per-pixel sample positions, region,
                             bank and word selects
``tile_prefetcher``          per-block footprints, region allocation, tile
                             requests on ``rd_req_``, exclusion, block ready
``candidate_winners``        winning candidates of a block and their lines,
                             one line per cycle, inside the prefetcher
``position_sequencer``       issues positions, leaves slots empty for refetches,
                             holds output credit, retires blocks
``reference_cache`` (x2)     region tags and line valid bits, landing buffer and
                             credits, eight ``sram_256x64``, footprint select
``bilinear_filter`` (x2)     horizontal then vertical interpolation
``candidate_cost`` (x N)     per-pixel cost of one background candidate
``occlusion_classifier``     match error, decision, background choice
``pixel_blend``              blend or refetched sample
``pixel_output``             in-order output FIFO, ``pix_`` port
===========================  ====================================================

Reference caches
~~~~~~~~~~~~~~~~

Each of the two caches (previous frame, current frame) holds 4,096 pixels in
four banks by line parity and 4-pixel word parity. A bank word is 4 pixels
(120 bits) and each bank is 256 words deep. Bank ``(lp, wp)`` holds the words
of lines with ``y & 1 = lp`` and words with ``(x >> 2) & 1 = wp``. Any 2x2
footprint therefore reads each bank at most once.

Each bank is two ``sram_256x64`` macros side by side in width that share
address and enables: the low macro holds pixels 0 and 1 of the bank word, the
high macro pixels 2 and 3 (60 of its 64 bits are used). The read takes one
cycle, as it did with one ``fakeram_256x128`` per bank, so the rebanking adds
no stage. ``fakeram_256x128`` is withdrawn and must not appear in any
netlist, DEF or GDS.

The unit of allocation is a *region*: one tile column (16 pixels wide) of
9 line pairs (18 lines), starting at an even line. A region's tag is its
tile column ``col = x >> 4`` and its first line pair ``pair0``. A cache has
14 regions (14 x 9 x 32 = 4,032 pixels). The pixel ``(x, y)`` of region
``r`` with ``j = (y >> 1) - pair0`` lies in bank ``(y & 1, (x >> 2) & 1)``
at word address::

   address = 18*r + 2*j + ((x >> 3) & 1)

and in pixel slot ``x & 3`` of that word.

A *tile* is one line pair of a region, fetched by one of its lines or by
both (16 x 1 or 16 x 2 pixels, two or four AXI beats). Each region has 18
line valid bits and 18 line requested bits. All tags, valid bits and
requested bits are cleared at frame start, so no line survives a change of
source frame.

Footprints
~~~~~~~~~~

A footprint is the set of source pixels that a vector's bilinear samples
read in one cache over lines ``ja`` to ``jb`` of the block. The main
footprint covers lines 0 to 15. A winning candidate covers the lines from
the first to the last at which it wins (see Candidate winners), even if it
does not win at every line between them. With ``X`` and ``Y`` the clamped
sample positions of pixel ``(i, j)``, the footprint spans tile columns
``X(0, j) >> 8`` to ``((X(15, j) >> 4) + 1) >> 4``, which do not depend on
``j``, and source lines::

   ya = Y(ja) >> 4
   yb = (Y(jb) >> 4) + 1

``Y`` does not depend on ``i``. A footprint is at most 17 columns wide, so
one or two tile columns, and at most 17 lines tall. In each of its tile
columns it has the key ``(col, pair0)`` with ``pair0 = ya >> 1`` and it
*needs* lines ``ya`` to ``yb`` of that column. These lie inside the region's
18 lines ``2*pair0`` to ``2*pair0 + 17``. A 17-line main footprint therefore
needs exactly one line of either its first or its last line pair, never
both, and only that line is fetched. Lines below the frame count as valid
and are never requested.

Each block needs, in each cache, the keys of its main footprint (vector
``v`` with ``off_prev`` in the previous cache, ``off_cur`` in the current
cache). An inconsistent block also needs, in its refetch cache only
(previous if covered, current if uncovered), the keys of its winning
candidates with the refetch cache's offsets. Consistent blocks, candidates
that win nowhere and the other cache fetch no candidate lines.

Candidate winners
~~~~~~~~~~~~~~~~~

For an inconsistent block the eligible candidates are those of Background
candidates. Candidate ``k`` *wins* at line ``j`` if it is the background
vector ``vb`` of pixel ``(i, j)`` for some ``i`` in 0 to 15. The block's
winners are the candidates that win at one line or more, and for each of
them ``ja`` and ``jb`` are the first and last lines at which it wins.

The prefetcher finds them line by line. Along line ``j`` the cost of
candidate ``k`` is a constant plus ``|i - cx|`` with ``cx = 16*dx + 8``, one
of -8, 8 and 24. On each half line (``i`` from 0 to 8 and from 8 to 15)
every cost therefore rises or falls by one per pixel. Within one slope
group the candidate with the least constant, ties to the lowest ``k``, is
the cheapest at every pixel of the half. On each half at most two
candidates win, the cheapest of the rising group at the left end and the
cheapest of the falling group at the right end, each where it is cheaper
than the other or equal with a lower ``k``. The test takes one line per
cycle, so 16 cycles per block and a few more to drain.

Pixel values are exactly those of Pixel computation, since every pixel's
background vector is a winner and its lines are valid before the block is
issued. The reference model computes each pixel as before, without the
winner test, and gives the winner set with ``ja`` and ``jb`` of every
candidate as an extra output per block. The stripe bench compares the
stripe's winner set with it for every block of every run.

Region allocation and exclusion rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prefetcher handles blocks in order, at most two blocks ahead of the block
that is being issued, so at most four blocks hold regions: the block that is
draining its last refetches, the block being issued and two blocks ahead.
For each block and cache it takes the keys in this order: main footprint,
then the winners in candidate order. A key that matches a region's tag
shares that region, and the lines it needs that the region has not yet
requested are requested now. A key that matches none takes a free region
and requests the lines it needs. A region is free when no block that holds
it is still in flight. Which free region is taken is not specified. It
changes the order of tile requests, never a pixel.

A block is never given more than 14 regions in one cache. Before a
winner's keys are taken, the number of new distinct keys it brings (keys
that the block does not hold yet) is added to the block's count. If that
would exceed 14, the candidate is *excluded*. Its keys are not taken and it
is not eligible for any pixel of the block. Each exclusion adds one to the
stripe's ``cfg_excluded`` count, which is cleared at frame start and
reported at the top in the ``EXCLUDED_COUNT`` register.

After an exclusion the winners are found again over the remaining eligible
candidates, and taking starts again from the first winner. A candidate that
did not win before can now win where the excluded one did. Keys that the
block already holds bring no new key, and any further lines they need are
requested. A candidate that no longer wins keeps the keys it took, and their
lines stay requested and counted. This repeats until one pass takes every
winner, so no pixel takes a candidate whose lines were not requested. The
block's keys are all the keys it took in every pass.

Exclusion depends only on the block's own keys, so it happens only when
even an empty cache could not hold the block. A footprint brings at most
two keys, so a block needs at most 2 + 2 x ``BG_CANDIDATES`` regions in its
refetch cache, which is 12 at the built value of 5 and 14 at 6. Exclusion,
and with it ``EXCLUDED_COUNT``, therefore takes effect only for
``BG_CANDIDATES`` of 7 or more.

When a key needs a new region and none is free, the prefetcher waits until a
block retires. The block being issued never waits for a younger block, so
this cannot deadlock.

Each region records the youngest block that holds it and is free once that
block has retired. A free region keeps its tag, valid bits and requested
bits, so a later matching key shares it without a fetch of the lines it
already has, until the region is taken for another key or frame start
clears it. A block retires, and its regions become free unless a younger
block holds them, in the cycle after the last possible refetch of its last
position (E10 of that position, see the pipeline below). A line that a block
in flight may read is never refilled.

A block is *ready* when every line that its keys need is valid in both
caches. The stripe waits until every line requested in a cache up to the
block's last key is valid, which includes lines of older blocks. Those
lines are valid before any older block is issued, so the ready cycle bound
of Issue, entry and latency holds.

Tile requests, returns and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile is requested on ``rd_req_`` by frame, tile column, line pair and
``rd_req_lines``. Bit 0 of ``rd_req_lines`` asks for line ``2*pair``, bit 1
for line ``2*pair+1``, and it is never 0. The requests of one key go out in
order of line pair from ``pair0`` down, one for each pair that holds a line
to request. The top reads each line as a burst of two beats, line
``2*pair`` first, and returns the beats in that order, since AXI keeps order
within one ID and each stripe and frame has its own ID. A stripe therefore
matches returned beats to its requests in order, per cache. It keeps at
most 32 requested tiles outstanding per cache.

Each cache has a landing buffer of ``LANDING_DEPTH`` beat places (a stripe
parameter, 8 as built and at least 4), used in order as a ring. The top holds a credit
count for each stripe and cache, starting at ``LANDING_DEPTH`` after reset,
and its tile credit count must equal the stripe's ``LANDING_DEPTH``. It sends
a beat (``rd_ret_valid`` with ``rd_ret_frame``) only against a credit and
takes one credit per beat. A tile's places are freed once its last word
has been written into the banks, and its credits, one per beat, return as
two or four pulses of ``rd_ret_credit[frame]`` in consecutive cycles. The
first pulse comes two cycles after the cycle in which that word is written,
or in the cycle after the previous tile's last pulse if that is later.
Returning them a tile at a time keeps the places of a tile whole, so a beat
is never sent into a place whose tile still has words waiting. The first
line of a two-line tile waits in the buffer for the second, and 4 places
or more hold one whole tile, so the second line always has room. No beat is in
flight without a place to land.

Fills use banks that a read leaves idle. A *half fill* writes one 4-pixel
word of a tile's lines (both lines, or its one line) into the banks of one
word parity. It is written in any cycle in which that cache reads neither
bank of that parity: a first fetch whose footprint columns lie in one word
(``xi & 3`` other than 3) reads one word parity, a cycle with no read reads
none. A tile takes four half fills. A cache writes at most one half fill per
cycle. When more than one waiting word could be written, the older tile's
words go first, and within a tile the word with the lower index
``(x >> 2) & 3``. A tile's lines become valid a fixed delay after its last
beat or once its last half fill is written, whichever is later. Frame start does not change the credit counts. Only ``rst_n``
returns them to ``LANDING_DEPTH``.

Pipeline
~~~~~~~~

Every pixel has one fixed latency, counted from the cycle in which the
sequencer issues its position (E0):

=========  ======================================================================
stage      work
=========  ======================================================================
E0         position issued
E1         sample positions, region, bank and word selects; candidate costs start
E2         bank addresses at the macro pins: first fetch of both caches
E3         read data from the macros, registered
E4         footprint select: the four pixels from the four banks
E5, E6     bilinear, horizontal then vertical
E7         match error, occlusion decision and background vector registered
E8         refetch position; the sequencer issues no position in this cycle
E9         refetch region, bank and word selects
E10        refetch address at the macro pins of one cache
E11        refetch read data registered
E12        footprint select
E13, E14   bilinear
E15        sample aligned with the blend path
E16, E17   blend select and blend
E18        output FIFO write
E19        ``pix_valid`` with the pixel, when the FIFO is empty and
           ``pix_ready`` is high
=========  ======================================================================

The refetch of an occluded pixel reaches the macro pins 8 cycles after its
first fetch (the bound is 10). The first fetch of a position issued in the
occluded pixel's E8 would meet the refetch at the macro pins, so the
sequencer leaves that slot empty. Each refetch costs exactly one issue slot,
in both caches, and the other cache's idle banks take fills in that cycle.

Issue, entry and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer issues one position per cycle while all of these hold: the
block is ready, the cycle is not the E8 of an occluded position, and the
output FIFO has room for every position in flight (32 entries, counted as
credits). When the block's last position is issued the next block's position
0 may issue in the next cycle.

Entry is defined in port terms so that a testbench can rebuild it:

* The *prerequisites* of block ``b`` are the ninth ``vec_`` beat of the block
  and, for every line that its keys need, the ``rd_ret_`` beat that completed
  the most recent fill of that line and the first ``rd_ret_credit`` pulse
  that returned the credits of that beat's tile.
* The block's ready cycle is
  ``R(b) = max(vec9 + 64, last tile beat + 8, last tile credit)``, with all
  terms in cycles of ``clk`` at the stripe's ports. These are the largest
  delays the stripe may take from a prerequisite to readiness. The credit
  term decides where a tile's half fills waited for idle banks (Tile
  requests, returns and credits): behind the refetches of a block that ends
  with occluded positions, and behind a block whose first fetches read one
  word parity of a cache in every cycle, which holds that parity's half
  fills until its reads end.
* The rule holds at every ``BG_CANDIDATES`` and ``LANDING_DEPTH`` that this
  specification accepts, for a block whose keys were taken without waiting
  for a free region. A block whose keys wait for a retirement (Region
  allocation and exclusion rule) is outside it, since the winner passes that
  follow the wait can end after its last tile beat. The latency bound is
  stated without such contention. For such a block the rule gives no ready
  cycle, so a testbench can check the order of its pixels but not their
  latency.
* Position 0 of block ``b`` enters at
  ``max(R(b) + 1, entry of the previous position + 1 + empty slots)``, and
  position ``k`` enters one cycle after position ``k-1`` plus one cycle for
  each slot left empty between them. The previous position of position 0 is
  the last position of the previous block, if any.
* An empty slot is the E8 of an occluded position, or a cycle in which the
  output FIFO had no credit.
* A pixel *leaves* in the cycle of its ``pix_`` handshake. Its latency is the
  cycle it leaves minus the cycle it enters. With ``pix_ready`` high it is 19.
  The bound is 22.
* The refetch distance of an occluded pixel is the number of cycles from its
  slot to the empty slot that follows it, 8, and equals the distance from its
  first fetch to its refetch at the macro pins. The bound is 10.

Throughput
~~~~~~~~~~

With a fraction ``f`` of pixels occluded a stripe issues ``1/(1+f)``
positions per cycle when blocks are ready: 0.80 at ``f = 0.25``, whatever the
mix of covered and uncovered pixels, since fills take no issue slot. The
target is 0.75 pixels per cycle. A bench measures it as::

   pixels_per_kilocycle = 1000 * (N - 1) / (t_last - t_first)

over the ``N`` pixels of a run, from the first pixel's handshake to the
last's, and ``occluded_per_mille`` as 1000 times the occluded pixels over
``N``.

At the top the four stripes share one read port. With line-pair tiles and
one new tile column per block, main footprints cost about 0.86 beats per
cycle at 3.0 pixels per cycle. Candidate lines come on top only for
inconsistent blocks, in one frame and for winning candidates, so the port
holds 3.0 Gpixel/s while a quarter of the blocks are inconsistent and each
brings on average at most 1.4 new candidate tile columns (Frame interpolator
budgets, AXI bandwidth).

Frame control
~~~~~~~~~~~~~

``frame_start`` is a one-cycle pulse with the frame's fields valid in the
same cycle. The stripe copies them, clears its region tags, valid bits,
exclusion count and block counters within two cycles, and raises
``frame_busy`` in the next cycle. ``frame_busy`` falls in the cycle after the handshake of the frame's
last pixel. The top never pulses ``frame_start`` while ``frame_busy`` is high.

Vector beats
~~~~~~~~~~~~

For every block of the stripe, in block order, the top sends nine beats on
``vec_`` (``vec_fwd`` and ``vec_bwd`` of one neighbour each) in the order
centre, west, east, north, south, north-west, north-east, south-west,
south-east. The stripe accepts beats while its vector window has room for
them (four blocks). ``vec_ready`` is low in the cycle of ``frame_start``
and the cycle after it, while the frame state is cleared, and the top sends
no beat of a frame before its ``frame_start``.

Top level
---------

Units
~~~~~

===========================  ====================================================
unit                         job
===========================  ====================================================
``axi_read_master``          round-robin arbiter over 8 tile requesters (stripe x
                             frame) and 2 vector-row requesters; address
                             generation; ``axi_ar*``
``read_return``              input register for ``axi_r*``; shared return store
                             with a queue per destination; credits; broadcast
                             of the data with a valid per destination
``vector_row_buffer`` (x2)   one ``sram_2048x39`` per field, four block rows as a
                             ring
``vector_feed`` (x4)         nine beats per block into each stripe's ``vec_``
``frame_sequencer``          phase sequence, frame start, overrun count
``ring_node``                configuration ring node on ``ring_clk``
``config_sync``              configuration and status transfer between clocks
===========================  ====================================================

AXI read port
~~~~~~~~~~~~~

Every read is an INCR burst of 32-byte beats (ARSIZE 5). ARID is the
requester: ``2*stripe + frame`` (0 to 7) for tiles, 8 for the forward field
and 9 for the backward field.

* A tile request ``(frame, col, pair, lines)`` reads each line whose bit is
  set in ``lines`` (bit 0 line ``2*pair``, bit 1 line ``2*pair + 1``) as one
  burst of two beats (ARLEN 1) at ``base + L*frame_stride + 64*col``. With
  both bits set, line ``2*pair`` goes first and the two bursts are issued
  back to back before the arbiter moves on. ``lines`` is never 0.
* A vector row ``r`` is read from ``vec_base + r*vec_stride`` as bursts of
  up to 4 beats (ARLEN 3). One row is ``ceil(width/128)`` beats, the last
  one half used when ``width/64`` is odd.
* Bases and strides of frames must be multiples of 64 bytes, those of vector
  fields multiples of 512 bytes, so that no burst crosses a 4 KB boundary.

The arbiter is round robin over requesters with a request pending, starting
after the last one served. A vector requester has a request pending only
while its queue in the return store can take the whole burst (see Return
store). Responses are in order per ID and may interleave across IDs; the
design makes no other assumption. An error response (RRESP 2 or 3) is
counted in ``AXI_ERR_COUNT``, sets the sticky ``axi_error`` status bit
(see AXI error flag), and its data is used as if it were good.

Return store
~~~~~~~~~~~~

Every R beat goes through one shared store of ``STORE_BEATS`` entries in
``read_return``. The built value is 32. Each entry is 248 bits and holds bits
30:0 of each of the beat's eight 32-bit words, which is a whole beat of
eight vector entries. A pixel beat uses 240 of them. Bit 31 of every word is
zero in both formats, so it is not stored, and the store sends it as 0.

The store keeps one FIFO queue per destination over its one array:

==============  ===========================  =================================
queue (ARID)    destination                  limit
==============  ===========================  =================================
0 to 7          cache ``frame`` of stripe    the free places of the store
                ``s``, ARID ``2*s + frame``
8               forward vector row buffer    4 beats
9               backward vector row buffer   4 beats
==============  ===========================  =================================

Normal operation works as follows:

* A beat taken from R is registered and written in the next cycle to the
  tail of its ARID's queue. At most one beat enters per cycle.
* In each cycle at most one beat leaves. It is the head beat of a queue
  whose destination has a credit, chosen round robin among those queues,
  starting after the last queue served. A beat never waits for the credit
  of another destination.
* A beat that leaves takes one credit from its destination and reaches it
  as ``rd_ret_valid`` with ``rd_ret_frame`` and ``rd_ret_data`` (or the
  vector row buffer's beat input) three cycles after the R handshake at the
  least.
* ``axi_rready`` is registered. It is high in a cycle only if the store will
  have a free place for the beat that it takes, after counting the beat in
  the input register and the beat taken in the cycle before, and no entry
  that is still to be freed. No beat is ever lost or overwritten.

Since AXI keeps the order of one ID and each destination has its own ID,
each queue holds its destination's beats in request order, whatever the
interleaving across IDs. A destination therefore receives its beats in the
order that it requested them.

Each vector row buffer takes one beat in 8 cycles and must not fill the
store, so its queue holds at most 4 beats. AXI has no ready per ID, so the
cap comes from the requests. A vector requester counts the beats that it has
requested and that have not yet left the store. It requests a burst only
when that count plus the burst's length is at most 4, so every beat in
flight has a place reserved in its queue. The count rises by the burst
length at the grant and falls by one for each beat that leaves the store to
that row buffer. The tile queues share the other places, so a cache's
queue can take the whole store less the beats of the vector queues.

No queue's drain depends on a beat behind it in R. A cache writes its
landing buffer into idle banks whether or not its stripe issues positions,
and a vector row buffer always writes its memory, so every credit comes
back.

Credits
~~~~~~~

The top holds a credit count for each stripe and cache, which starts at
``TILE_CREDITS`` after ``rst_n``. ``TILE_CREDITS`` is a parameter of the top
and must equal the stripe's ``LANDING_DEPTH`` (8 in the built design, two
whole tiles). A credit pulse of ``rd_ret_credit`` is registered at the top
before it is counted. The stripe returns the credits of a tile a tile at a
time, one pulse for each beat that the tile brought, 2 or 4 (see Tile
requests, returns and credits). Each vector row buffer has a beat buffer of
4 beats, and the store holds a credit count of 4 for it, taking one per beat
sent and getting one back as the buffer frees a beat.

Errors, resets and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An error response is counted and sets the sticky bit as the beat leaves
  the input register. The beat is stored and sent like any other, so its
  destination never misses a beat.
* While ``rst_n`` is asserted the store takes no beat (``axi_rready`` low)
  and sends none. The synchronous reset empties every queue, returns every
  entry to the free places and sets the credit counts to ``TILE_CREDITS``
  and 4. Beats in the store are dropped, which is safe because ``rst_n``
  also resets frame memory's side of the port and every stripe, so no
  request, beat or credit pulse of the old traffic is left. Stored data is
  not cleared.
* A frame start changes neither the store nor the credits. A frame starts
  only when every stripe is idle and the vector fetches have ended, and by
  then every requested beat has left the store, so the store is empty.
* A beat with an ARID above 9 was never requested. It is taken from R and
  dropped.

Vector row buffers
~~~~~~~~~~~~~~~~~~

Each field has one ``sram_2048x39`` holding four block rows of up to 480
entries as a ring, entry ``(r, c)`` at address ``480*(r mod 4) + c``. At
frame start rows 0 and 1 are fetched. Row ``r+2`` is fetched once every
stripe has finished sending vector beats of row ``r-1``. A stripe's feed
sends the beats of a block in row ``r`` only when row ``r+1`` (or the last
row) is resident. Reads of the four feeds and writes of returned beats share
the macro port by a fixed priority: writes first, then the feeds in round
robin. Since row ``r+2`` may be fetched once every stripe is done with row
``r-1``, a frame start fetches rows 0, 1 and 2.

Frame sequencer
~~~~~~~~~~~~~~~

A frame sync event is a cycle in which ``frame_sync`` is high and was low in
the cycle before. The sequence holds ``seq_len`` phases (1 to 8) and an index
``idx``. At every sync event while ``enable`` is set:

* If the block is idle (no stripe busy and no vector fetch in progress), the
  pending configuration, if any, is taken into the core's shadow registers,
  ``idx`` is set to 0 if that configuration asked for a restart, the frame is
  started at phase ``seq[idx]``, and ``idx`` advances. If the configuration
  taken clears ``enable``, no frame starts and ``idx`` does not advance.
* If the block is busy, the sync is ignored for the frame and counted in
  ``OVERRUN_COUNT``, and ``idx`` still advances.

``idx`` advances modulo ``seq_len`` on every sync event, taken or ignored, so
the phase of every later frame stays in step with the source frame pairs that
the host supplies at its own rate. If a taken ``seq_len`` is not above
``idx``, the frame uses ``seq[idx]`` and ``idx`` then returns to 0. A sync
while ``enable`` is clear does nothing.

At the ports, a sync event is taken if the rising edge of ``frame_sync`` is
first sampled by ``clk`` at the edge after the last stripe handed the frame's
last pixel to the top's output buffer, or later. One sampled earlier is
counted as an overrun. With every ``pixN_ready`` high that edge is the edge of
the frame's last pixel handshake on the four streams. A stream whose
``pixN_ready`` is low keeps its last pixels in its two-entry output buffer,
and the block can then be idle while the last one or two pixels of that
stream still wait at the port: the edge then lies between the second edge
after the handshake of that stream's third pixel from the end and the
handshake of its last pixel.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring carries 8-bit flits on ``ring_clk``. A packet is six flits, each
marked by ``ring_in_valid``, with gaps allowed between them:

======  ==============================================================
flit    content
======  ==============================================================
0       bits 7:6 operation (1 write, 2 read, 0 and 3 pass untouched),
        bits 5:0 hop count
1       register address (byte address, a multiple of 4)
2 to 5  data, least significant byte first
======  ==============================================================

Every flit is passed on to ``ring_out_`` one ``ring_clk`` cycle after it
arrives. A node that receives flit 0 with hop count 0 and operation 1 or 2
executes the packet; every node forwards flit 0 with the hop count
decremented modulo 64. Operations 0 and 3 pass wholly untouched, hop
count included. A write takes effect after flit 5 and forwards the
data unchanged. A read replaces flits 2 to 5 with the register's value as it
was when flit 1 arrived. A write to a read-only or absent address has no
effect; a read of an absent address returns 0. ``REVISION`` (0x48) reads
the base revision in bits 15:8 and the metal revision in bits 7:0: 0x0100
in release 1.2 and 0x0101 in release 1.3, whose change was made in metal
alone. Each bit is driven by its own tie cell, which
is kept through synthesis and layout so that a metal-only change can
re-tie it.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Ring writes go to the ring registers. Writing 1 to ``CONTROL.apply`` starts
an apply: if no apply is pending, the ring registers are copied into a
staging register and the pending bit is set. The transfer to the core is a
four-phase handshake of two levels, each through a two-flop synchroniser:
the ring domain raises its request, the core takes the staging register into
its shadows and raises its acknowledge, the ring domain lowers the request,
and the core lowers the acknowledge. The staging register changes only while
the request is low and the acknowledge is high, so the core samples it only
while it is stable.

The core takes the staging register at the next frame start. While
``CONTROL.enable`` is clear in the core's shadows, the core takes it at once,
since otherwise the block could never be enabled. The ring domain raises the
request at the second ``ring_clk`` edge after the edge that samples flit 5
of the ``CONTROL`` write, and the request crosses two ``clk`` flops, which
may resolve a cycle late. A sync event that finds the block idle therefore
takes the apply if the rising edge of ``frame_sync`` is first sampled three
``clk`` cycles or more after that second ``ring_clk`` edge. A sync event
sampled earlier takes it then or at the next sync event. An apply written while one
is pending is remembered; when the acknowledge arrives, the staging register
is loaded again from the ring registers as they are then and a new request is
raised, so the last apply always takes effect. ``STATUS.apply_pending`` is set
from the first apply until the last has been acknowledged.

Status crosses the other way by the same kind of handshake: the core
snapshots its status counters into a held register, raises a request, and
takes a new snapshot after the ring domain's acknowledge has been seen and
removed. Ring reads see the last snapshot.

Each reset drives only its own end of each handshake low. A low level is never
an event, so a reset never looks like an apply or a status update. An apply
counts as taken at the core's take.

* An apply that is pending and not yet taken when the core is reset stays
  pending and is taken at once after the reset, since the shadows are then
  disabled.
* A core reset in the three ``ring_clk`` cycles after a take, while
  ``apply_pending`` still reads 1, either keeps that configuration, taken
  again at once after the reset, or returns the shadows to their defaults.
  After ``rst_n`` a driver applies again unless ``apply_pending`` reads 1 once
  the reset has ended.
* A pending apply is dropped, not replayed, if ``ring_rst_n`` is asserted
  three ``ring_clk`` cycles or more before the core's take. Closer to the take
  it may still be taken.

AXI error flag
~~~~~~~~~~~~~~

``STATUS.axi_error`` is set by every error response and stays set until
``rst_n``. From release 1.3 it is also cleared in the cycle after the core
takes a configuration with ``restart`` set, the take that returns ``idx`` to
0. This holds whether the configuration sets ``enable`` or not and whether or
not a frame starts with it, so the usual recovery (disable, reprogram, apply
with ``enable`` and ``restart``) clears the flag too. An error response that
reaches the flag in the cycle of the clear sets it again. ``restart`` stays in
the shadows after the take, but only the take clears the flag, never a later
frame start. ``AXI_ERR_COUNT`` is not cleared.

At the ports, an error response reaches the flag in the cycle after its R
handshake, as the beat leaves the input register. A configuration that is
taken at a sync event is taken at the second ``clk`` edge after the first edge
that samples ``frame_sync`` high, and the clear acts at the next edge. An
error response whose R handshake falls on the take's edge therefore meets the
clear and is kept, and one a cycle earlier is cleared.

The clear reaches ``STATUS`` with the first status snapshot taken after it,
which can cross after ``apply_pending`` has fallen. Every ``STATUS`` read
whose address flit arrives at the seventh ``ring_clk`` edge after the edge at
which ``apply_pending`` falls, or later, shows the clear. A driver that polls
``STATUS`` until ``apply_pending`` reads 0 can still find ``axi_error`` set in
that read. The next read shows the clear, even when it follows back to back,
because its address flit arrives six ring cycles later.

The bound follows from the two handshakes above, with ``clk`` at 1 ns and
``ring_clk`` at 10 ns. Call A the ring edge at which ``apply_pending`` falls.

* The core raises its acknowledge at the take's edge. Two ring flops pass it
  on, and ``apply_pending`` falls at the third ring edge after the take.
* One round of the status handshake takes six ring cycles. The request that
  goes with a snapshot passes two ring flops, and the ring side loads the
  snapshot at the third ring edge after it. The acknowledge passes two
  ``clk`` flops and lowers the request, two ring flops pass that back, and the
  acknowledge falls at the next ring edge. After two ``clk`` flops the next
  snapshot is taken, 2 to 4 ns after that ring edge.
* The last snapshot that misses the clear is taken at the clear's edge at the
  latest, one ``clk`` cycle after the take. It lies 2 to 4 ns after a ring
  edge, so no ring edge falls in the cycle between the take and the clear,
  and the first ring edge after that snapshot comes no later than the first
  after the take. The ring side therefore loads it at A at the latest, and
  the next snapshot six ring cycles later, at A + 6. A read returns the value
  held before the edge at which its address flit arrives, which gives A + 7.
* A synchroniser that resolves a cycle late can only delay the fall of
  ``apply_pending``. The loop's requests reach the ring side 6 ns or more
  before a ring edge, and a late ``clk`` synchroniser is inside the 2 to
  4 ns.

The bound holds outside resets. After ``rst_n`` the flag is already clear,
and a ring reset drops a pending apply.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchroniser at the top. It reaches every stripe as a registered synchronous
reset, so the four stripes leave reset in the same cycle. ``ring_rst_n`` has
its own synchroniser. Control flops reset synchronously; data flops have no
reset.

===============  ======================================================================
reset            effect
===============  ======================================================================
``rst_n`` alone  stops the frame; every stripe returns to idle and empties its
                 pipeline, caches and FIFOs; the return store is emptied and the
                 credits return to ``TILE_CREDITS``; the AXI port is idle
                 (``axi_arvalid`` and ``axi_rready`` low) and no stale beat can arrive,
                 because ``rst_n`` is the AXI reset of both sides. Core shadows return
                 to their defaults (disabled). Ring registers are unchanged. An apply
                 that was pending stays pending and is taken at once after the
                 reset, since the shadows are then disabled.
``ring_rst_n``   ring registers return to defaults; a packet in flight is dropped;
alone            ``ring_out_valid`` is low. Applied core configuration stays until the
                 next apply. A pending apply is dropped if the reset is asserted
                 three ``ring_clk`` cycles or more before the core's take.
both             everything returns to defaults.
===============  ======================================================================

Minimum lengths: ``rst_n`` low for at least 64 ``clk`` cycles and 4
``ring_clk`` cycles; ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles and
4 ``clk`` cycles. At 1 GHz and 100 MHz both come to 64 ns and 40 ns, so 100 ns
is used as the minimum for either reset in every bench. From the first edge of its clock after a reset is asserted, for as long as it
is asserted and for the synchroniser's release delay after it, a domain's
ports accept no transfer: ``axi_arvalid``, ``axi_rready``, ``pixN_valid``
and ``ring_out_valid`` are low and ``ring_in_`` flits are ignored. A transfer
presented before that edge may still complete at it. After ``ring_rst_n``
rises, ``ring_in_`` flits at the first three ``ring_clk`` edges are ignored,
so a packet starts at the fourth edge or later. A packet that starts earlier
is cut, and the node's framing stays wrong until the next ring reset. After ``rst_n`` rises,
the core's ports reopen no earlier than the synchroniser's release and no
later than the fifth ``clk`` edge, by which ``axi_rready`` is high again. The
valid outputs stay low until the ports reopen, and the exact cycle within that
window is not part of the contract.

Clocks, modes and test
----------------------

===============  =============  ============================================
clock            period         notes
===============  =============  ============================================
``clk``          1.0 ns         core; 10 ns in scan shift
``ring_clk``     10 ns          asynchronous to ``clk``
===============  =============  ============================================

Modes are ``func`` and ``shift`` (scan shift, both clocks at 100 MHz,
``scan_en`` = 1, ``test_mode`` = 1). Clock gates (``clock_gate``, an ICG
with its test enable on ``scan_en``) gate pipeline stage groups and the
caches' read registers by valid. Scan uses muxed-D flops with only an
inverted output, so chains invert. Each stripe has 4 chains; the top has 2
core chains and 1 ring chain, and brings each stripe chain to its own ports,
19 chains in all (``scan_in[18:0]``, ``scan_out[18:0]``: bits ``4*s`` to
``4*s+3`` for stripe ``s``, 16 and 17 for the top's core chains, 18 for the
ring chain).

Insertion delay at the slow corner from the ``clk`` pin of the top to every
flop and macro is at most 600 ps, with at most 100 ps skew through both
levels. The budget is 250 ps for the top's trunk to each stripe's clock pin,
300 ps for the stripe tree and 50 ps margin.

Ports between the top and a stripe are registered on both sides. In the
stripe's constraints each such port has half the period (500 ps) outside
the stripe, counted from the mean clock arrival.

Static IR drop is shared between the levels, 1.0% to the stripe and 2.0%
to the top, and the two drops add. The stripe's run is fed at the points
where the top's via stacks land on its M6 straps. The top's drop is taken
with each stripe copy loaded at those same points, with the power of the
stripe's own run (macros at 2.0 mW each on top of their Liberty figure, and
cells from the stripe's workload), so the drop along the stripe's own
straps is counted once, in the stripe's share.

Floorplan
---------

The outlines were first frozen from the first synthesis, which gave the
stripe about 11,500 registers against the plan's 7,600, so the plan's
100 x 210 um stripe could not hold 52% utilisation (Frame interpolator
budgets, Floorplan area). The read path revision then brought the stripe from
30,898 to 38,511 cells, and the outline revision sized both outlines again
for the 52% starting figure (Change history).

=========================  ==============================  =======================
item                       stripe                          top
=========================  ==============================  =======================
die                        118.8 x 243 um                  576.72 x 299 um
                                                           (1.93:1)
core                       1.08 um inside the die          1.08 um inside the die
macros                     16 ``fakeram_256x64``, four     4 stripes from x =
                           columns of four                 62.016 um at a 130.8
                                                           um pitch (12 um
                                                           channels), y = 8 um;
                                                           2 ``fakeram7_2048x39``
                                                           in the west column
rows                       1.08 um off the macros in y     3.24 um off the
                                                           stripes and memories
                                                           in y
spare cells                384 in 16 clusters              336 in 14 clusters
signal routing             M2 to M6                        M2 to M7
supply                     M1 and M2 rails, M5 and M6      M7 straps every 5.4 um,
                           straps                          M8 and M9 pairs every
                                                           5.5 um, fed at the
                                                           chip's bumps
=========================  ==============================  =======================

In the stripe the previous-frame cache takes the two west columns and the
current-frame cache the two east ones. Within a cache the columns of the two
word parities face each other across a 15.66 um channel that holds the read
registers and the landing buffer, and the two halves of a bank stand one above
the other. The centre column between the caches is 18.44 um wide. The
address generator, the tag stores, prefetcher and vector window sit in the
north band (41.6 um) and the centre column, the classifier, blend and output
FIFO in the south band (28 um) beside the ``pix_`` pins. The clock pin is at
the centre of the north edge with ``rd_ret_``, ``rd_req_``, ``vec_``,
``frame_`` and ``cfg_``; ``pix_`` is on the south edge. The reset, scan and
vector pins stand one every five M5 tracks from the north-west corner, so
that the top's vector buses come down to them over 18 um.

The outline revision put the stripe's added area where the wires are
crowded, not where the cells are: the placer spreads cells to one density
everywhere, but the cache channels and the centre column carry the vertical
traffic between the north edge, the macros' pin edges and the south band,
and used 0.53 to 0.74 of their M5 tracks against 0.08 to 0.24 in the bands
(stripe-route-7). Each channel grew from 13.5 to 15.66 um and the centre
column from 17.16 to 18.44 um, which took the width from 113.2 to 118.8 um;
the height grew by 3 um in the north band, where the caches' landing buffers
spill out around the return pins. The die is 22 by 45 supply strap pitches.

At the top the two vector row buffers stand upright in the west column with
their pins facing east. The north strip (48 um) holds the AXI master, the
return store and one set of feed registers above each stripe. The return
store lies bit by bit along the strip, and its entries' select lines cross
every bit; the strip's height, a placement density of 0.40 and rows kept
3.24 um off the stripes' north edges give those lines and the stripes'
1,900 north-edge pins the strip's horizontal tracks. ``axi_*`` pins are at
the centre of the north edge, the read data pins one every ten M5 tracks over
127 um, each ``pixN_*`` group on the south edge under its stripe, and
``clk``, the resets, the ring, ``frame_sync``, ``test_mode`` and scan on the
west edge.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late change of the logic can be
made in the metal layers alone on wafers held before metal. A change of
this kind is most often a new condition on an enable, a clear or a select,
an inverted polarity, a small multiplexer, a compare, a repowered wire, a
state bit or a delay stage, or a re-tied constant. Each cluster holds the
cells for one or two such changes:

=========================================  ======  ==========================
cells                                      count   use
=========================================  ======  ==========================
``NAND2x1``, ``NOR2x1``, ``AND2x2``,       2 each  new conditions
``OR2x2``
``INVx1``, ``INVx2``                       2, 1    polarity, with AO22 a
                                                   multiplexer
``AOI21x1``, ``OAI21x1``                   1 each  a condition on a set or a
                                                   clear
``AO22x1``, ``AOI22x1``                    1 each  a two-input multiplexer
                                                   (the kit has none)
``XOR2x1``                                 1       a compare or a parity
``BUFx2``, ``BUFx4``                       1 each  a long new wire
``SDFHx1``                                 2       a state bit or a delay
                                                   stage
``TIEHIx1``, ``TIELOx1``                   1 each  a re-tied constant, such as
                                                   a revision bit
``TIELOx1``, inputs                        2       the cluster's tied inputs
=========================================  ======  ==========================

The cells are the smallest that the flow may use (x1 and up, RVT), so that
any of them can drive a new net across its cluster's area. The 22 spares
and 2 input ties of a cluster take 2.6 um2, and the clusters come to about
1% of each level's cells. Gate inputs are tied low and outputs left open,
and every cluster is placed after global placement at a fixed point and
fixed once legalised. Gates are kept out of resizing, buffering and
removal. The flops take a leaf of their level's ``clk`` tree as ordinary
sinks, with D, SI and SE tied low; they are not marked dont_touch, which
would stop the tree builder, and they are left out of the scan chains and
of the chain counts.

The clusters stand over the logic, where a change would find its nets. In
the stripe there are four in the centre column and four in each cache
channel, about 40 um apart, and two in each of the north and south bands,
so that a cluster stands within about 35 um of any logic. The top has eight
along the north strip about 55 um apart over the return store and the AXI
master, two in the west column between the vector row buffers and the first
stripe, beside the frame sequencer and the ring node, and four on the south
edge beside the pixel groups.

Change history
--------------

=========================  ====================================================
change                     reason
=========================  ====================================================
read path revision: the    the top's workload goal was missed in its sign-off
shared return store, the   run (signoff-top-6, goals: 2400 pixels per
vector queue cap, tile     kilocycle against 3000), and the read path study
requests by line and       (run throughput-1) traced the miss to head-of-line
credits a tile at a time   blocking in the return and to 80 beats per block
winning candidates over    the same sign-off run and study: candidate tiles
their lines, boundary      were 10 of the 80 beats per block, and a 17-line
pairs by the line read,    footprint fetched one line that no sample reads
line valid bits,
exclusion over winners
landing depth and tile     the sizing study (run store-study-1): 2358 pixels
credits of 8 beats         per kilocycle at 4 and 3033 at 8
outline revision: stripe   the stripe started placement at 0.600 of its
118.8 x 243 um, top        frozen outline (stripe-route-7) with the read path
576.72 x 299 um with a     revision's cells, against 0.50 to 0.54; the top
48 um north strip          reached detailed routing with 46 overflowed global
                           route edges in its north strip (top-route-12)
``REVISION`` register and  a production block must take a late change in its
spare cells at both        metal layers alone, and one without a revision
levels (release 1.2)       register cannot tell its metal revisions apart
release 1.3 restart clear  a taken restart clears ``STATUS.axi_error``. The
                           flag could be cleared only by ``rst_n``, which also
                           cuts the frame and empties the return store. The
                           clear follows the take and not a frame start,
                           because ``restart`` stays in the shadows and a take
                           while disabled starts no frame.
metal revision 1 (release  the restart clear was made in metal alone, on
1.3): ``REVISION`` reads   spare cells of release 1.2's base, so the metal
0x0101                     revision tells the parts that follow it
=========================  ====================================================
