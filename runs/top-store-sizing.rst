Sizing of the return store and the landing buffers
==================================================

The read path revision gives the top one shared return store and lets the
stripe fetch only winning candidates over their lines and boundary line
pairs by the line that is read. The specification sizes the store and the
landing buffers as the smallest that hold 3000 pixels per kilocycle with 3%
in hand in the top workload. This run decided both.

Run store-study-1
-----------------

``make store-study`` at commit f8bccc6 built the top bench on copies of the
RTL in which ``STORE_BEATS``, ``TILE_CREDITS`` and the stripe's
``LANDING_DEPTH`` took the values below (credits always equal to the landing
depth), and ran the unchanged workload (7680 x 32, 9 of 32 blocks
inconsistent, seed 1) at the read latency of the workload and at the longest
that the specification says two blocks of lookahead tolerate. Every run
passed its checks. An earlier trial on a work tree of the same RTL also ran
16 and 24 beats at a depth of 4 (1798 and 2107 at 120 cycles) and 64 beats
at 8 (3074).

=====  =======  ========  ==========  ===========  =====
store  landing  latency   pixels per  R busy per   beats
beats  depth    (cycles)  kilocycle   1000 cycles  per
                                                   block
=====  =======  ========  ==========  ===========  =====
32     4        120       2358        652          75
32     4        265       2348        626          75
16     8        120       2910        789          75
16     8        265       2882        748          75
24     8        120       3008        812          75
24     8        265       2956        766          75
32     8        120       3033        819          75
32     8        265       2993        777          75
48     8        120       3070        833          75
48     8        265       2995        777          75
=====  =======  ========  ==========  ===========  =====

Findings
--------

- The landing depth decides most. With 4 places a cache holds one two-line
  tile in its credit loop and drains too slowly for the bursts of a new tile
  column, so the store fills with that cache's beats: 2358 at 32 beats.
- At a depth of 8 the figure rises with the store up to about 48 beats and
  then stays (3070 at 48, 3074 at 64). The port is then busy 833 cycles in
  1000, under the 88% that the budget allows, and the rest is the stripes'
  own rate. With 280 occluded pixels per mille each stripe issues at most
  1/1.28 = 0.78 positions per cycle, 3125 for the four (estimate).
- The fetch changes cut the workload from 80 to 75 beats per block, which is
  the budget's limit and not its aim of 70.
- No size meets 3000 with 3% in hand (3090). A store of 32 beats at a depth
  of 8 holds 3000 with 1.1% in hand at 120 cycles, and 48 beats with 2.3%,
  for about 4,000 more flops. Both fall below 3000 at 265 cycles.

Decision
--------

The design takes a store of 32 beats, as the plan has it, and a landing
depth of 8 at both levels (commit fbd624b). The store beyond 32 buys 1.2% for
a quarter more of the top's registers and its read select, and does not
reach the 3% either. The sign-off bench gives 3040 on the design at 120
cycles and 2917 in its long latency run. The missing margin, and the long
latency figure under 3000, are stated in the README and in ``signoff/pending``.

The study's script and make target were removed once the sizes were set; the
script is in the history at f8bccc6.
