Frame interpolator integration notes
====================================

The interpolator (``interp_top``) builds one 7680x4320 frame per frame sync
from two source frames and two vector fields in frame memory, which it reads
over one AXI4 port with 256-bit data. It drives four pixel streams, one for
each stripe of 1,920 columns, and is configured over the chip's register
ring. These notes list what the chip around it must provide. Ports and
registers are in the Frame interpolator interface, the behaviour behind
them in the Frame interpolator specification, and the derivations of the
figures below in Frame interpolator budgets.

Pixel streams and the line store
--------------------------------

Each stream ``pixN_`` carries the pixels of stripe N in block order: block
rows from top to bottom, the 120 blocks of a row from left to right, and
the 256 pixels of a block (16 x 16) in raster order. The panel timing block
turns this into lines, so it holds a line store.

* It needs the whole block row of a stripe before the first line of that
  row can be sent, 16 lines x 1,920 pixels x 30 bits per stripe.
* To receive the next block row while it sends the current one, the store
  holds two block rows across the four stripes, 2 x 16 x 7,680 x 30 bits
  (7.4 Mbit).
* The streams are valid/ready. A stripe sustains 0.75 pixels per cycle
  with a quarter of its pixels occluded (3.0 Gpixel/s for the four), and
  sends up to one pixel per cycle in bursts. 60 interpolated frames per
  second need 2.0 Gpixel/s, so the panel can hold ``pixN_ready`` low for a
  third of the time without losing a frame.
* ``pixN_ready`` may be low for any length of time. The stripe stops
  issuing when its 32-entry output FIFO has no credit and loses nothing.

The four streams are independent. A stripe that is held back does not stop
the others until the vector row buffers, which run at most two block rows
ahead of the slowest stripe, stop feeding them.

Frame memory
------------

========================  ==============================================
item                      layout
========================  ==============================================
pixel                     one 32-bit word, component 0 in bits 9:0, bits
                          31:30 zero
source line               consecutive words, 8 pixels per 256-bit beat
source frame              lines ``FRAME_STRIDE`` bytes apart (default
                          30,720, one 7,680-pixel line)
vector entry              one 32-bit word per 16x16 block, bit 31 zero
vector row                ``width/16`` consecutive words, rows
                          ``VEC_STRIDE`` bytes apart (default 2,048)
frame bases and stride    multiples of 64 bytes
vector bases and stride   multiples of 512 bytes
========================  ==============================================

With these alignments no burst crosses a 4 KB boundary. A full source frame
takes 132.7 MB at the default stride and a vector field 553 KB. The block
only reads: the host writes the frames and fields, programs their bases and
applies them before the frame sync that should use them.

At 3.0 Gpixel/s the port reads about 30.7 GB/s, 0.96 beats per cycle, and at
the 2.0 Gpixel/s of 60 frames per second about 20.5 GB/s. The prefetch lead
tolerates a read latency of about 265 cycles from the AR handshake to the
first beat with all four stripes in step. The workload goal is measured at
120 cycles.

AXI read port
-------------

=======================  ================================================
ARID                     requester
=======================  ================================================
0 to 7                   tiles, ``2*stripe + frame`` (frame 0 previous, 1
                         current)
8                        forward vector field
9                        backward vector field
=======================  ================================================

Every burst is INCR with 32-byte beats. A tile is one or two bursts of two
beats, one for each line that the stripe asked for. A vector row is read in
bursts of up to 4 beats. The fabric must return the beats of one ARID in order and may
interleave ARIDs in any way. Each tile requester can have 32 tiles (64
bursts) outstanding. The fabric may limit this at any time with
``axi_arready``.

An error response is counted in ``AXI_ERR_COUNT`` and sets the sticky
``STATUS.axi_error``. Its data is used as it comes.

Read return and credits
~~~~~~~~~~~~~~~~~~~~~~~

The top takes every R beat into a shared return store of 32 beats, with a
queue for each ARID, and forwards a beat to a stripe only against a credit
for that stripe and cache. A beat without a credit waits in its own queue
and holds no other ARID. ``axi_rready`` goes low only while the store has no
free place, so the fabric must accept ``axi_rready`` low for some cycles at
a time, with no time-out, while ``axi_rvalid`` and the beat stay as AXI
requires.

The landing buffers drain into idle cache banks without waiting for any
AXI transfer, and the vector queues are never more than 4 beats each, so a
full store always frees a place again. The fabric may hold ``axi_arready``
low while its own response buffers are full.

Reset
~~~~~

``rst_n`` is the AXI reset of the port on both sides, so the fabric's
read channels must be reset by the same signal. A read that is outstanding
when ``rst_n`` falls is abandoned on both sides, and no beat of it may
arrive after the reset. While ``rst_n`` is low, and for the synchroniser's
release delay after it, ``axi_arvalid`` and ``axi_rready`` are low.

Clocks
------

=============  =========  ============================================
clock          period     notes
=============  =========  ============================================
``clk``        1.0 ns     core and AXI port, 10 ns in scan shift
``ring_clk``   10 ns      register ring, asynchronous to ``clk``
=============  =========  ============================================

Insertion delay from the ``clk`` pin of ``interp_top`` to every flop and
macro inside, through both levels, is at most 600 ps at the slow corner,
with at most 100 ps of skew. The budget is 250 ps for the top's trunk to
each stripe, 300 ps for the stripe's tree and 50 ps of margin. The memory
fabric and the panel timing block must balance the flops at their end of
the AXI port and the pixel streams to the same 600 ps. The port budgets
(AXI 450 ps, pixel streams 400 ps, frame sync 350 ps, ring 4 ns of input
and output delay) assume that balance, and a difference in insertion moves
them by as much.

``frame_sync`` is synchronous to ``clk``. A rising edge is a sync event.

Register ring
-------------

The interpolator is one node of the chip's daisy-chained ring on
``ring_clk``. It takes a flit in every cycle that ``ring_in_valid`` is high
and passes every flit on to ``ring_out_`` one cycle later, so the ring has
no back-pressure. A packet is six flits: operation and hop count, register
address, then four data bytes, least significant first. The node executes
the packet whose hop count reaches it as 0.

A configuration is written to the ring registers and then applied.

1. Write the bases, strides, frame size, phase sequence, ``SEQ_LEN``,
   ``THRESH`` and ``FG_DIST``.
2. Write ``CONTROL`` with ``enable`` and ``apply`` set, and ``restart`` if
   the phase sequence should start again from its first phase.
3. The core takes the configuration at the next frame start.
   ``STATUS.apply_pending`` stays set until it has.

An apply written while one is pending is not lost: the last apply always
takes effect. Status registers show a snapshot that the core refreshes
continuously, so two reads of one counter can differ by the frames between
them.

Resets
------

==================  ============================================  ========
reset               minimum length                                at least
==================  ============================================  ========
``rst_n``           64 ``clk`` cycles and 4 ``ring_clk`` cycles   64 ns
``ring_rst_n``      4 ``ring_clk`` cycles and 4 ``clk`` cycles    40 ns
==================  ============================================  ========

The times are for the nominal clocks, 1 GHz and 100 MHz, and both clocks
must run during either reset. We drive both resets for 100 ns in every
bench, which meets either minimum. Each reset may be asserted alone:

* ``rst_n`` alone stops the frame, empties the stripes and returns the AXI
  port to idle. Ring registers keep their values, and an apply that was
  pending is taken at the next frame start.
* ``ring_rst_n`` alone returns the ring registers to their defaults and
  drops a packet in flight. The core keeps the configuration it has.

Both resets are asserted asynchronously and released through synchronisers
inside the block.

Scan
----

The block has 19 scan chains on ``scan_in[18:0]`` and ``scan_out[18:0]``.

==========  ====================================
bits        chains
==========  ====================================
4s to 4s+3  the four chains of stripe s (0 to 3)
16, 17      the top's core chains
18          the top's ring chain
==========  ====================================

Scan shift runs with ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at
100 MHz. The scan flops have only an inverted output, so every flop in a
chain inverts, and the pattern generator must take the chain's length into
account. The stripe chains are the longest, about 3,000 flops each by
estimate, so one load takes about 30 us. ``test_mode`` and ``scan_en`` are 0
in functional operation.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on straps of M8
(horizontal) and M9 (vertical), 1.6 um wide in pairs every 5.5 um. The chip
must feed them from above at its supply bumps. Our drop analysis assumes
each rail's bumps on a 50 um grid over the block, ``VDD`` at
(25 + 50i, 25 + 50j) um and ``VSS`` half a pitch further in x and y, with
16 um pads, and feeds the top's grid on the M9 straps under each pad. A
sparser array raises the drop, since M9 is thin. The static drop is shared
out as 2.0% of the supply to the top and 1.0% to each stripe, fed where the
top's M7 straps land on the stripe's M6 straps. Each stripe draws about
88 mW and the top's own logic and memories add the rest.
