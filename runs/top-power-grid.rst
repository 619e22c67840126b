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

Stripes loaded at their feed points (ir-1)
------------------------------------------

The sign-off analysis draws each stripe's whole current where the stripe's
supply pins meet its centre line, so the top's 1.66% includes part of the
drop along the stripe's M6 straps, which the stripe's own run already
counts (design review R8). The sign-off command has no setting that places
a hardened block's current, so the project's own run stands in for this
part: ``make top-ir-drop`` repeats the top's analysis on the sign-off
layout, with the same feed points, cell powers and resistances, and loads
each stripe copy at the via stacks that land on its M6. The loads are the
stripe's own run (signoff-stripe-6, 87.19 mW): each cell's power at the
nearest stack, and each memory's power with its 2.0 mW spread over the
stacks above it. Because the copies stand at 125.2 um and the M7 straps at
5.4 um, each copy has its own stacks (880 to 924 of each net), and a load
goes to the nearest stack of its copy. The run fails when a copy draws no
load or not its run's power, or when a drop passes its share or the sum.

With the stripes loaded at their pins, as the sign-off analysis does, the
own run gives 1.664% for VDD (11.65 mV at the centre of stripe 1) and
1.587% for VSS, equal to signoff-top-6 (1.665% and 1.588%). At the feed
points::

   g_stripe[0].u_stripe: 87.19 mW at 924 via stacks
   VDD: stripe 0.746% of 1.0%, top 0.534% of 2.0%, sum 1.280% of 3.0%
   VSS: stripe 0.763% of 1.0%, top 0.706% of 2.0%, sum 1.470% of 3.0%

=====  ====================  ===================  ==============
rail   top, loads at pins    top, feed points     both levels
=====  ====================  ===================  ==============
VDD    1.66% (11.7 mV)       0.53% (3.74 mV)      1.28% of 3%
VSS    1.59% (11.1 mV)       0.71% (4.94 mV)      1.47% of 3%
=====  ====================  ===================  ==============

The worst VDD point is now at the east edge of stripe 3 and the worst VSS
point under a clock buffer in the north strip. Loading at the feed points
takes 7.9 mV off the top's VDD figure and 6.2 mV off VSS, the drop that
lay on the stripes' M6 between their via stacks and their centre lines. The sign-off analysis's figure still stands
in the sign-off run, which passes at 1.66%.

A stripe copy with its via stacks removed fails the run
(``make check-ir-cases``). M8 and M9 have no sheet resistance in the
platform and take M7's in this run. Current density is not checked.
