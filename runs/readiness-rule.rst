Block readiness with a credit term
==================================

The specification's ready cycle was ``max(vec9 + 64, last tile beat + 8)``.
It did not hold where a tile's half fills waited for idle banks: behind the
refetches of a block that ends with occluded positions, and behind a block
whose first fetches clamp into one word of a cache and so hold that word
parity for the whole block. A tile's last half fill shows at the ports as its
first credit pulse, two cycles later, so the rule gained a third term, the
first credit pulse of the tile of each prerequisite beat (Frame interpolator
specification, Issue, entry and latency). The stripe bench's latency rebuild
takes that term, and the readiness run is also run on a build at four landing
places, the least that the specification accepts (``make stripe-landing``).
The RTL is release 1.3's (54d65ae) throughout.

Runs
----

======================  ==========================================  ==============================================================
run                     input                                       result
======================  ==========================================  ==============================================================
readiness-rule-0        the bench of 749f271 (two terms), all 12    all pass at 8; at 4 the readiness run fails, ``block 2 ready
                        runs at 8 and at 4 landing places           9 cycles after its last line's beat, 1 after the specified
                                                                    ready cycle`` at memory latencies 392 and 394
readiness-rule-1        the bench with the credit term, all 12      all pass at both depths; readiness run ``ready_cycles_max`` 8
                        runs at 8 and at 4 landing places           and ``ready_late_cycles_max`` 0 at 8, 9 and 0 at 4
readiness-bad-1         the readiness run on a copy of the RTL      fails: ``block 0 ready 9 cycles after its last line's beat
                        whose tiles become valid one cycle later    and 5 after its last tile's credit, 1 after the specified
                        (``READY_DELAY`` 6)                         ready cycle``
readiness-probe-1       a scratch copy of the bench with the        all pass, but the pressure run at 8 and 9 candidates, whose
                        rebuild and the readiness check in every    scene generator is written for 5 and draws no scene (no
                        run with ``pix_ready`` high, at 8 and 4     pixel was compared); the exclusion, edges and random runs of
                        landing places and 5, 8 and 9 candidates    ``make stripe-candidates`` pass at 8 and 9
======================  ==========================================  ==============================================================

``scripts/stripe_landing.sh`` run on a checkout of 749f271, whose bench has
the two-term rule, printed ``readiness: BENCH FAIL, ready_cycles_max 9`` and
exited 1, so the depth-4 check fails where it must (landing-bad-1).

In readiness-rule-1, wherever the credit term decided, the block's first
position entered in the cycle after the credit pulse, so the rule is exact
there. Where the beat term decided, the credit pulse came 1 to 4 cycles
before the ready cycle. The half fill check printed a wait of up to 16
cycles from a tile's last beat to its last half fill, and 465 cycles (466 at
four places) in the first frame of the edges run, where every sample of a
block clamps into one word of the current frame.

Blocks that wait for a region
-----------------------------

readiness-probe-1 also counted, from the prefetcher's state, the cycles in
which a key waited for a free region. Only two runs had any: the pressure
run at five candidates (7,679 cycles at 8 places, 7,775 at 4) and the
exclusion run at 8 and 9 candidates (956 and 970). Every block of those runs
met the rule. A block whose keys wait for a retirement and then need further
winner passes can still be ready after every term of the rule, since the
passes after an exclusion run only once the keys before the excluded
candidate are taken. No run of the project builds that case, and the
specification now puts such a block outside the rule, as contention that the
latency bound does not cover. This is reasoning, not a run.

Not run
-------

* The scratch probe's wider rebuild and its region count are not in the
  bench: the rebuild still runs only in the latency and readiness runs,
  whose blocks do not share regions.
* No run of the top was made for this change; the top bench does not
  rebuild stripe entries.
