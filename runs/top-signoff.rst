Top sign-off
============

The routed top (top-route-7, RTL c50e7ca) against the signed-off stripe
(signoff-stripe-3) ran whole once (signoff-top-2) and failed; the open items
stand in the pending list.

::

   PASS  equiv        6 of 6 items passed, 86 s
   FAIL  electrical   11 of 13 items passed, 459 s
           fail slew/func/SS: 35 pins over; worst rebuffer794/A 0.3247 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  clocks       16 of 16 items passed, 621 s
   FAIL  routing      5 of 6 items passed, 760 s
           fail rules/Lef58EolKeepOut/M5: 436 in .../routing/violations.txt
   PASS  lvs          7 of 7 items passed, 770 s
   FAIL  drc          3 of 4 items passed, 2213 s
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (225.80, 247.92)
   PASS  levels       1 of 1 items passed, 0 s
   ERROR bench        0 of 1 items passed, 228 s
           error run: make exited with 2: ... error: declaration of ... core_take_TOP ... outside of class is not definition

===========================  ===============
figure                       signoff-top-2
===========================  ===============
setup slack (SS)             +27.2 ps
hold slack (FF, both modes)  +12.6 ps
clock latency (SS)           367 ps
clock skew                   45 ps
port skew                    30.5 ps
cells, both levels           148,726
utilisation                  76.3%
===========================  ===============

The bench of the top does not compile in the simulator, so the workload, gate
simulation, mutants, coverage, power and drop analysis did not run; the levels
check passed on the stripe's run, whose 87.6 mW each stripe would carry. The
routing markers lie where the top's M5 wires end on the stripes' 24 nm north
pins: the stripe's abstract gives each pin's own M5 stub as an obstruction,
inside the wire end's 48 nm keep-out. The one drc marker is a top via beside a
stripe via in the same band.

Second run
----------

signoff-top-3 ran whole on the same layout once the top bench compiled in the
simulator, so the workload, gate simulation, mutants, coverage, power and the
drop analysis ran for the first time at this level::

   PASS  coverage     lines 99.6%, branches 99.2%
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  gatesim      0 of 14 items passed
           %Error: reference_cache.sv:460: Assertion failed in ...u_g_stripe[0].u_stripe...: cache read misses its region at bank 1
   OPEN  ir           fail drop/VDD: 4.598 % (at most 2), 32.2 mV at g_stripe[2].u_stripe (369.024, 126.077)
                      fail drop/VSS: 4.6679 % (at most 2), 32.7 mV at g_stripe[2].u_stripe (369.024, 125.693)
   OPEN  goals        fail bench_pixels_per_kilocycle: 1651 (at least 3000)
   PASS  levels       1 of 1 items passed

The power check counts each stripe with the 87.6 mW of its own run, and the
top comes to 374 mW, so the top's drop now carries the stripes' current. It
peaks over stripe 2, the furthest from the M9 pin shapes that feed the grid.
The gate simulation stops at the first clock edge: each stripe's reset comes
from a plain register of the top, which starts at a random value, and the
stripe's region assertion sees its random start state before the reset
arrives. The workload's frame is 512 x 64 pixels, eight blocks per stripe
row, and needs 0.49 beats per pixel against 0.28 at full width, so it cannot
show 3.0 pixels per cycle on one read port. Each item stands in the pending
list with its cause; the first two runs' rows that no longer fail were taken
out.

=======================  ===============  ==================
figure                   signoff-top-2    signoff-top-3
=======================  ===============  ==================
setup slack (SS)         +27.2 ps         +27.2 ps
hold slack (FF)          +12.6 ps         +12.6 ps
power                    not run          374 mW
IR drop (VDD, VSS)       not run          4.60%, 4.67%
pixels per kilocycle     not run          1651
mutants caught           not run          24 of 30, 17 of 20
=======================  ===============  ==================

This revision
-------------

signoff-top-5 ran whole on top-route-11 with signoff-stripe-5 (RTL a97e712)::

   PASS  electrical   13 of 13 items passed, 371 s
   PASS  slack        42 of 42 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 730 s
   PASS  routing      6 of 6 items passed, 795 s
   PASS  gatesim      16 of 16 items passed, 853 s
   PASS  ir           2 of 2 items passed, 1026 s
   OPEN  mutants      1 of 2 items passed, 2564 s
   PASS  drc          3 of 3 items passed, 2726 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside); see /var/
           fail bench_pixels_per_kilocycle: 2210 (at least 3000) [open: 2101 against 3000 in the top workload (51
           fail bench_pixels_per_kilocycle: 2210, recorded as 2101 (within 42)

The end-of-line markers went once the stripe's abstract took each pin's own
stub into the pin, the V5 marker once the stripe kept its vias 0.1 um off its
pin edges, and the scan-enable slews with a 20% slew margin in the repairs.
The drop fell from 4.6% to 1.66% with the feed under the chip's bumps and
denser M7 to M9 straps (runs/top-power-grid.rst). Gate simulation passes now
that the stripe's assertions wait for its first reset. The workload and the
mutants stay open (23 of 30 here with the bench of that hour, 25 of 30 in a
trial run of the bench at 9d47802); record failed only on the workload figure, which changed
with the bench.

Rebuild from a clean checkout
-----------------------------

The same clean rebuild (``make signoff`` in a fresh clone of 1927b14) gave
signoff-top-6, recorded in ``runs/signoff.csv``. It repeats signoff-top-5's
layout figures to the last digit (setup +33.9 ps, hold +12.5 ps, 374.1 mW)
and is open on the workload goal alone::

   PASS  bench        12 of 12 items passed, 406 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 2635 s   (26 of 30, control 17 of 20)
   PASS  drc          3 of 3 items passed, 2934 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_pixels_per_kilocycle: 2400 (at least 3000) [open: ...]
   SIGNOFF OPEN interp_top (not signed off): 28 passed; open: goals

The four mutants that survive are equivalent at the ports by reasoning,
not by proof: a comparison node that five candidates never reach, two changes
to which free region is taken, which the specification leaves open, and the
core reset synchroniser's first stage, which moves the ports' reopening by one
cycle inside the window that the specification allows. With no caught mutant
to spare, the bar holds only while the draw stays the same. The bench's eight
runs took 40 s here, with the machine also running the landing checks; alone
they took 26.5 s. Flat timing in the same rebuild (flat-4) repeated flat-3.
