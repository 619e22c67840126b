Return store on the present stripe
==================================

The return store replaces the skid buffer of ``read_return`` (Frame
interpolator specification, Return store). These runs check it on the stripe
as it stands, before the stripe's landing buffer and fetch rules change, so
the stripe still has a landing buffer of 8 beats and reads both lines of
every tile.

Run store-bench-1
-----------------

The top bench's eight runs of the sign-off configuration, built two-state by
``tools/bench_build.sh`` from commit 68fda2d, pass. The workload run was also
made at a read latency of 265 cycles, and both again with a build of the same
commit in which ``TILE_CREDITS`` is 8, the present stripe's landing depth.

=====================  =======  ========  ==========  ===========  =====  =====
return                 credits  latency   pixels per  R busy per   beats  bench
                                (cycles)  kilocycle   1000 cycles  per
                                                                   block
=====================  =======  ========  ==========  ===========  =====  =====
skid, signoff-top-6    8        120       2400        726          80     pass
store                  4        120       2168        653          80     pass
store                  4        265       2163        627          80     pass
store                  8        120       2942        860          80     pass
store                  8        265       2860        803          80     pass
=====================  =======  ========  ==========  ===========  =====  =====

With 8 credits the store gives 2942, as the study's queue model of 32 beats
did (2947, run throughput-1), and the longest tolerated latency costs 3%.
With 4 credits, the built default, the figure falls to 2168, below the first
pass. A cache then holds one tile in its credit loop, and the loop (landing,
four half fills, two cycles, four pulses, one cycle to count them) is too
long for the rate that a new tile column needs, so the caches drain slower
than the port fills the store. Either the budget's estimate of about 16
cycles per loop is short or the half fills wait longer than it assumes; this
run did not measure the loop. A landing depth of 4 does not hold on this
stripe. Whether it holds
with the revised fetch rules is for the sizing study to show, and until then
``TILE_CREDITS`` must stay equal to the stripe's ``LANDING_DEPTH``, since
more credits than landing places would lose beats.

Run store-bench-2
-----------------

Sign-off's own bench check (``signoff run signoff/interp_top.toml --only
lock,design,bench``) on commit 5e40a6a passes 11 of 12 items. The workload
gives 2157 pixels per kilocycle with 4 credits. The ``overrun`` run fails::

   ERROR 3349.3 ns: overrun: STATUS.busy reads 0 during a frame

The run reads ``STATUS`` about 120 ns after the sync that starts the frame,
and a ring read returns the last status snapshot, which the crossing renews
about every 60 to 70 ns. In this build the earlier frame ends 10 ns later
than on the design before the store (2938 against 2928 ns for the next ring
write), the sync falls one ring cycle later, and the snapshot that the read
returns was taken just before the frame start. The same check on the design
before the store passes the run. The specification allows this outcome, so
the miss is the bench's margin, not the store. It stays listed until the
bench waits for a snapshot taken after the frame start. The eight runs took
47 s in all against 40 s (44 s for the design before the store, on the same
loaded machine).

Run top-synth-store-1
---------------------

The top synthesized alone from commit 68fda2d (``make synth-top`` against
the stripe views of the last routed stripe) has 32,101 cells, 14,419 of them
registers, against 18,135 and 6,564 for a97e712 in the same run. The clock
is met by the synthesis estimate with 2 ps to spare.

==============  ========  =========  ========
unit            cells     registers  area um2
==============  ========  =========  ========
read_return     16,247    8,942      3,482
read_return,    2,733     --         456
before
top             32,101    14,419     84,605
==============  ========  =========  ========

``read_return`` is about 13,500 cells larger, against the budget's 12,000
for the store. Its registers are the 32 entries of 249 bits (7,968) and the
queues, and none was removed. The rest is the read select and the free and
queue logic, about 7,300 cells, which is some 3,000 above the estimate. The
top stays well under its ceiling of 60,000.

Not run: the mutants, coverage and any layout of the new top. The per-line
tile requests were checked only by a short simulation of the read master
alone, since the stripe does not yet drive them.
