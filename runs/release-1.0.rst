Release 1.0
===========

Release 1.0 is commit 2074e44. Run release-1 cloned that commit into a new
folder with an empty build folder and ran, one after the other::

   make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8
   make handoff TOOL_THREADS=8
   make images TOOL_THREADS=8

It started at 08:30 UTC on 2026-12-24 and ended 2 hours 42 minutes later:
both levels from the RTL to GDS in 16 minutes (the stripe in 5, the top in
12), the stripe's whole sign-off run (signoff-stripe-8) in 28 minutes, the
top's (signoff-top-8) in 102 minutes with eight jobs, then the project's own
scripts in 11 minutes, the hand-off files in 3 and the pictures in half a
minute. Every step passed. The layouts are those of RTL fbd624b with the flow
of the release commit. Their final DEFs, the stripe's timing views, every
hand-off netlist, LEF, Liberty model, SPEF and SDC are the same files, byte
for byte, as those of the layouts of signoff-stripe-7 and signoff-top-7
(stripe-route-7, top-route-12). The GDS files differ only in the date
records at the head of the library and of each cell. The pictures that
``make images`` wrote are the committed ones, unchanged.

The same commit passed the project's checks (``.ci/run``) in another clean
checkout with an empty HOME: 6 of 6 in 36 minutes (ci-release-1).

Stripe: signoff-stripe-8
------------------------

SIGNOFF PASS, 28 checks passed, with eight jobs in 28 minutes::

   PASS  equiv        6 of 6 items passed, 502 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  bench        15 of 15 items passed, 746 s
   PASS  coverage     3 of 3 items passed, 1245 s
   PASS  power        3 of 3 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1573 s
   PASS  ir           2 of 2 items passed, 1688 s
   PASS  mutants      2 of 2 items passed, 1698 s
           note: survivor 3 (all): rtl/stripe/position_sequencer.sv:126: 'stage_last[k] <= valid_in & last_in' stuck at 1, in the logic of u_sequencer.stage_last
           note: survivor 17 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_prefetcher.rotate
           note: survivor 21 (all): rtl/stripe/tile_prefetcher.sv:443: u_prefetcher.back_state[0] stuck at 1 in 'back_state == TAKE_FIRST', in the logic of u_prefetcher.exclude (Yosys's $eq, pin A, bit 0 of 2)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS interp_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: ../doc/images/interp_stripe_routed.png
   :width: 240

The routed stripe of release-1: the sixteen ``fakeram_256x64`` in four
columns, pins facing the logic between them.

Top: signoff-top-8
------------------

SIGNOFF PASS, 29 checks passed, with eight jobs in 102 minutes::

   PASS  equiv        6 of 6 items passed, 652 s
   PASS  bench        16 of 16 items passed, 658 s
           note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 679 s
   PASS  electrical   13 of 13 items passed, 779 s
   PASS  slack        42 of 42 items passed, 796 s
   PASS  lvs          7 of 7 items passed, 1341 s
   PASS  power        4 of 4 items passed, 2157 s
           note: each interp_stripe counts with the 88.2 mW of its own run
   PASS  routing      6 of 6 items passed, 2260 s
   PASS  gatesim      24 of 24 items passed, 2318 s
   PASS  clocks       16 of 16 items passed, 2725 s
   PASS  ir           2 of 2 items passed, 2766 s
   PASS  mutants      2 of 2 items passed, 5014 s
           note: survivor 0 (all): rtl/stripe/tile_prefetcher.sv:437: g_stripe[3].u_stripe.u_prefetcher.back_cache stuck at 0 in 'holders[back_cache]', in the logic of g_stripe[3].u_stripe.u_prefetcher.block_regions
           note: survivor 3 (all): rtl/stripe/reference_cache.sv:262: bit 1 of 'tile_oldest + TILE_BITS'(n / 4)' inverted, in the logic of g_stripe[1].u_stripe.g_frame[1].g_cur.u_cache_cur.fill_tile (Yosys's $add, pin Y, bit 1 of 2)
           note: survivor 9 (all): rtl/stripe/occlusion_classifier.sv:110: g_stripe[1].u_stripe.u_classifier.g_level[3].g_node[1].node[2] inverted (Yosys's $dff, pin Q, bit 2 of 4)
           note: survivor 26 (all): rtl/common/reset_sync.sv:10: u_core_reset.meta stuck at 1
   PASS  drc          3 of 3 items passed, 6108 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS interp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: ../doc/images/interp_top_routed.png
   :width: 580

The routed top of release-1, with its M7 to M9 supply straps left out: the
two vector memories in the west column, the north strip with the AXI master
and the return store, and the four stripes in a row.

Figures
-------

=================================  =====================  =====================
figure                             signoff-stripe-8       signoff-top-8
=================================  =====================  =====================
setup slack, SS                    +28.5 ps               +60.4 ps
hold slack, FF                     +10.0 ps               +6.1 ps
clock insertion and skew, SS       223 ps and 28 ps       417 ps and 61 ps
port skew                          15.5 ps                40.6 ps
router and DRC markers             0 and 0                0 and 0
IR drop                            0.82% (5.7 mV)         1.68% (11.8 mV),
                                                          at stripe 1's centre
power                              88.2 mW (77.3 mW in    384.1 mW, 88.2 mW in
                                   the 16 memories)       each stripe
cells, synthesis                   38,511                 32,108 (186,152 with
                                                          the four stripes)
cell area, final utilisation       8,201 um2, 74.2%       8,741 um2, 79.0%
bench                              799 pixels per         3040 pixels per
                                   kilocycle, 250         kilocycle, 75 beats
                                   occluded per mille,    per block, port busy
                                   latency 19, refetch    819 per mille, 280
                                   8, readiness 8         occluded per mille;
                                                          2917 at 265 cycles
coverage, lines and branches       98.4% and 97.7%        99.2% and 98.8%
mutants, all and control           27 of 30 and 20 of 20  26 of 30 and 16 of 20
=================================  =====================  =====================

The sign-off command does not judge the long latency figure (2917 against
3000), which stays open in ``signoff/pending`` as
``top_long_latency_workload``; the workload goal itself, 3040 at 120 cycles,
passes.

Both levels' own scripts
------------------------

The last part of ``make signoff`` and ``make handoff`` in release-1 gave the
same figures as flat-6, ir-2 and handoff-2 on the same layouts::

   PASS flat timing, func at the slow corner
   PASS flat timing, shift at the slow corner
   PASS flat timing, func at the fast corner
   PASS flat timing, shift at the fast corner
   VDD: stripe 0.764% of 1.0%, top 0.530% of 2.0%, sum 1.294% of 3.0%
   VSS: stripe 0.819% of 1.0%, top 0.653% of 2.0%, sum 1.472% of 3.0%
   OPEN starting utilisation 0.600 (7585 um2 of cells and taps over 12633 um2 of rows; 0.629 with repair), the target is 0.50 to 0.54 (listed in signoff/pending as interp_stripe_start_utilisation)
   PASS starting utilisation 0.207 (7446 um2 of cells and taps over 35993 um2 of rows; 0.223 with repair)
   scan shift: 4 of 4 chains passed, 3156 bits a chain over 6296 shifts
   scan shift: 19 of 19 chains passed, 6855 bits a chain over 13694 shifts
   PASS liberty check, interp_top at the slow corner: 463 port bits and 2 clock pins within the tolerance

* flat timing: setup +22.7 ps and hold +10.3 ps across both levels;
  insertion through both levels 367 to 451 ps with 68.4 ps of skew at the
  slow corner without derates (348 to 474 ps, 125.7 ps with the 5% derates),
  258 to 322 ps and 53.1 ps at the fast corner;
* the drop of both levels with each stripe copy loaded at its own feed points:
  1.294% and 1.472% of 3%;
* every floorplan item passes at both levels but the stripe's starting
  utilisation, 0.600, which is open and listed; the withdrawn memory check is
  clean on both levels' netlists, DEFs, GDS and every hand-off file;
* scan shift through all 4 chains of the stripe and all 19 of the top, and
  the four-state reset check at both levels, pass;
* the Liberty models of both levels are within 1.4 ps of their layouts at
  every corner.

The sign-off command's drop check, tried again
----------------------------------------------

Sign-off 1.6d was run once more on the top's drop alone (ir-retry-1,
``signoff run signoff/interp_top.toml --only ir``) to see whether it now
loads the hardened stripes at their feed points. It does not: it gives the
same 1.68%, and its four lowest points are one point per stripe copy, each
on the copy's centre line at y = 126.077 um (stripe 1 at 0.6882 V). The
'tool:' row ``interp_top_ir_stripe_loads`` therefore stays open, with
``make top-ir-drop`` standing in.

The block's cell count above was corrected after release 1.2: it had put
the sign-off command's total without buffers and ties beside the top's
count with them. Both levels now count every standard cell of their
synthesized netlists, the stripe once for each copy (``make block-cells``).
