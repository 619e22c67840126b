Stripe mutant survivors
=======================

Sign-off's mutation check on the stripe (``--only lock,design,bench,coverage,mutants``
at 5ff6ceb) passed with no margin::

   PASS  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The "all" count rested on the proof of mutant 4 (a comparison in the
classifier's cost tree). Had that proof not finished, the mutant would have
stayed as a survivor and the count would have been 26 of 31, under the bar.
Four mutants of the "all" draw survived (3, 17, 21 and 26) and two of the
control draw (91 and 109).

We rebuilt the bench on the check's mutated netlist, which selects a mutant by
number, and ran the twelve runs by hand for each survivor. Each survivor was
judged against the specification before any test was written.

Survivors that the ports show
-----------------------------

* **26**, in the previous-frame cache's half fill choice. The term for word 1
  of the third tile in the landing buffer is dropped from the fill enable, so
  that word is never written in a cycle where it is the only word that may be
  written. The specification fixes the fill order and the credit timing that
  follows from it, and the bench already replays that rule in every run with
  ``pix_ready`` high. No run reached the case, because the landing buffer
  rarely held three tiles with words still waiting. A fourth frame in the
  *edges* run covers every block, with scattered candidates (4 x 2 blocks,
  phase 97, scene 117), so the previous-frame cache reads in nearly every
  cycle and its buffer backs up. The mutant then returns a tile's credits one
  cycle late::

     ERROR edges cycle 24643: cache 0 tile 42 of 2 beats (last beat at cycle 20936): credits at cycle 20948, the fill rule gives 20947

  The frame catches it at every fixed memory latency that we tried from 8 to
  60 cycles. The scene was chosen from a search over scene seeds, since only
  a few scenes bring three tiles into the buffer in the right order.

* **91** (control), in the prefetcher's readiness. The retirement of block
  place 1 (or 3) no longer clears that place's tile readiness bits, so the
  block that uses the place next is ready as soon as its vectors are, whether
  or not its lines have arrived. Every earlier run had its lines before its
  vectors were ready, or used each place once per frame. An eighth frame in
  the *readiness* run has six blocks, sends each block's vectors at the first
  pixel of the block before it, and returns lines 400 cycles after their
  requests. The last block's previous-frame footprint takes two tile columns
  of its own, so its lines arrive after the block before it has been issued.
  We also made the bench's block check stricter. A line that a block needs
  must have arrived before the block's first position entered, which is at
  least 19 cycles before its first pixel leaves. Before, it only had to arrive
  before that pixel left. The mutant fails both forms::

     ERROR readiness cycle 17397: block 5 entered by cycle 17378, before line (0, 15, 8) of its keys arrived at cycle 17384
     ERROR readiness cycle 17397: block 5 left before line (0, 15, 14) of its keys arrived

  A first version of the frame without the distant last block passed with
  the mutant under the old check. The block then entered one cycle before
  its last line arrived.

* **109** (control), in the current-frame cache's tags. A tag becomes valid
  whenever the last region update was a new tag, in either cache. A
  previous-frame allocation of region *r* then makes the current-frame region
  *r* valid with the tag that it held in the frame before. The specification
  clears every tag at frame start, so no line survives a change of source
  frame. Two new frames end the *twoframes* run. They show the same still
  blocks over two source frames, and in the first the first block's vector
  takes two current-frame tile columns of its own, so the keys that both
  frames share sit in other regions in the second. The second frame then
  reads a line of the first frame from a stale region::

     ERROR twoframes cycle 16920: frame 4 pixel 256, block (7, 0) i 0 j 0: expected 08f3dd6a got 0bb32cf2 (    blend, error 0, candidate -1)

Survivors that the ports cannot show
------------------------------------

* **3**, the position sequencer's last stage. ``stage_last`` of stage E10 is
  written in reset and in the frame clear cycle as well. In reset it takes
  the E9 stage's value for one cycle, and the next reset cycle clears it,
  since E9 is then empty. At frame clear the pipeline is empty, because a
  frame starts only after the previous one's last pixel has left. Only a
  reset shorter than two cycles, or a ``frame_start`` while ``frame_busy`` is
  high, could show it. The specification rules out both (64 cycles at least,
  and the top never pulses ``frame_start`` while busy). The proof starts
  from zeros with free inputs, so it cannot use either rule.
* **17**, the previous-frame round-robin pointer ``rotate[0]``, which is no
  longer cleared by ``rst_n`` or at frame start. At frame start every region
  is free and untagged, so starting the round robin elsewhere only renames
  the regions, and bank addresses follow the names. The specification leaves
  the free region free ("Which free region is taken is not specified"). A
  pointer of 15 from power-up skips region 0 once, which is still a free
  region taken. Nothing at the ports changes.
* **21**, the exclusion condition in the prefetcher, true in the lookup state
  as well. An exclusion needs more than 14 keys in one cache, and a block
  holds at most 2 + 2 x ``BG_CANDIDATES`` keys, 12 at the built value of 5,
  so the condition is never true in the built stripe. Sign-off draws its
  mutants at the built value. We applied the same change to a copy of the
  RTL at ``BG_CANDIDATES`` 8 and ran the bench as
  ``scripts/stripe_candidates.sh`` does. The exclusion run hangs with the
  mutant (``no pixel for 30000 cycles: 4352 of 9216 pixels``, ``no exclusion in
  a run that needs one``), while the edges and random runs pass. The unchanged
  RTL passes all three at 8 candidates with the new bench.

Results
-------

The check was run again at abc0ec4 with the new bench
(``--only lock,design,bench,coverage,mutants -j 4``, out folder
``build/stripe-function``; the lock check had no locked copy to compare in
that work tree)::

   PASS  bench    15 of 15 items passed
   PASS  coverage 3 of 3 items passed
   PASS  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 26 was caught by ``test=edges,seed=8``, 91 by ``test=readiness,seed=13``
and 109 by ``test=twoframes,seed=7``. The draw differs from the earlier one
in one place. A caught mutant in the winner test was drawn in place of
another caught one, so the proved mutant of the classifier is now number 5.
Mutants 3, 17 and 21 survive, as expected.

===============================  ================  ================
figure                           5ff6ceb           abc0ec4
===============================  ================  ================
all, caught                      26 of 30          27 of 30
all, had the proof not finished  26 of 31 (fail)   27 of 31 (pass)
control, caught                  18 of 20          20 of 20
bench, simulated time            153 us            163 us
bench, run time                  6.5 s             7.1 s
===============================  ================  ================

The bench figures are the sums over the twelve runs of the sign-off bench
check's own logs (simulated time and the simulator's wall time). The bench
figures of the workload (799 pixels per kilocycle, 250 occluded per mille,
latency 19, refetch 8, readiness 8) did not change.

Open points
-----------

* The "all" draw holds three survivors that no test can catch in the built
  stripe, so 27 of 30 is the most that this draw allows. Had mutant 5's
  proof not finished, the count would be 27 of 31 (87.1 %), above the bar
  but with nothing to spare. Any further survivor in a later draw would then
  need a catch of its own.
* Mutant 21 is caught only at 8 candidates, in a build that sign-off does
  not count.
* The lock check had nothing to compare in this work tree.
