Top power grid and static drop
==============================

The top's drop limit is 2.0% of the supply (the stripe has 1.0%), with each
stripe loaded at its own sign-off run's power, about 87 mW, and the top's
own logic and two vector memories, about 25 mW.

First runs
----------

signoff-top-3 fed the grid at its M9 pin shapes, which the grid script put
on the die edge, and found 4.6%. No chip feeds a block of this size from its
edge, so the feed points now lie under the chip's supply bumps: each rail's
bumps on a 50 um grid with 16 um pads, as the integration notes ask of the
chip (``make top-ir-sources``). On the grid of that run, with M8 and M9 pairs
every 33 um, most pads covered no strap of their own net and the drop rose
to 12.1% (VDD) and 13.8% (VSS).

Runs since
----------

=====================  ====================  ==========  ==========  ===============================
layout                 grid                  VDD drop    VSS drop    where most of the drop lay
=====================  ====================  ==========  ==========  ===============================
top-route-7            M7 16.2, M8/M9 33     12.1%       13.8%       pads that miss their straps
top-route-8            M7 16.2, M8/M9 11     3.31%       3.68%       stripe M6 between via stacks
top-route-10           M7 5.4, M8/M9 11      2.45%       2.49%       M9 and M8 beside each pad
top-route-11           M7 5.4, M8/M9 5.5     1.66%       1.59%       spread; the limit holds
=====================  ====================  ==========  ==========  ===============================

In top-route-8 the worst point was at the centre of stripe 3. The analysis
draws a hardened block's current where each of its supply pin shapes meets
the block's centre line, and the M6 segments into that point carried 2.3 mA
each: 13.7 mV of the 23.2 mV lay on 4.5 um of the stripe's M6 between the
centre line and the nearest M7 via stack. The M7 straps over the stripes
now stand every 5.4 um, the stripe's own M6 pitch, which also gives the
stripe's own run 1,804 feed points instead of 616 (stripe drop 0.75%).

In top-route-10 the largest segment currents, 4 to 5 mA, were on the one or
two M9 straps under each pad and the M8 straps that cross them. With pairs
every 5.5 um two or three straps of each net run under every pad.

With pairs every 5.5 um the drop is 11.7 mV (VDD) and 11.1 mV (VSS) at
374 mW in all, within the 2.0% share (signoff-top-5 and its trial run on
the same layout). The stripe's own drop, fed at the 1,804 points, is 0.75%
and 0.76% (signoff-stripe-5), so the two levels add to 2.4% against the 3%
of the specification.

The analysis still draws each stripe's whole current at its centre line, not
over its cells, so the top's figure includes part of the drop along the
stripe's M6 straps that the stripe's own run already counts (design review
R8). We count the top's figure as it stands.
