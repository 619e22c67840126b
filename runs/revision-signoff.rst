Sign-off of the read path revision
==================================

Both levels of the read path revision (RTL fbd624b) were laid out again in a
new, empty build folder with the flow of commit 301f22d, and each was run
whole through the sign-off command. The layouts repeat those of the layout
runs made while the revision was sized, to the last digit of every flow
figure, so they are recorded once here.

Layouts
-------

===============================  ===================  ==================
figure (flow's own timer)        stripe-route-7       top-route-12
===============================  ===================  ==================
cells and registers (synthesis)  38,511 and 12,493    32,114 and 14,419
setup after placement            +33.0 ps             +49.8 ps
setup and hold after the tree    +7.0 and +10.0 ps    +52.3 and +10.1 ps
setup at global route            +9.4 ps              -9.3 ps (one end)
global route overflow            1 gcell edge         46 gcell edges
router markers                   0                    0
setup and hold, routed           +22.7 and +10.3 ps   +47.1 and +7.9 ps
===============================  ===================  ==================

The top's one endpoint at -9.3 ps at global route and its 46 overflowed
edges (M2, M4 and M6, under 3% of the die above 100%) were taken to detailed
routing, which closed both: routed, the top has 47 ps in hand and no marker.

Routed ECO
----------

The first whole run of the top on these layouts failed the electrical check
at the slow corner in both modes::

   fail slew/func/SS: 26 pins over; worst u_axi_read_master.g_queue[3].u_queue.req_ready$_DFF_P_/SE 0.3319 ns (at most 0.32)

All 26 pins are on one scan-enable net, ``net757``, with its driver, a
``BUFx2`` that repair had placed for 25 loads. The functional constraints
hold ``scan_en`` at 0 by case analysis, so the flow's timer saw that net as
constant and gave it no slew, and no repair ever looked at it. Sign-off
reads the slew on it in every mode. The routed ECO now lifts the case
analysis on ``scan_en`` and ``test_mode`` before it looks for pins over the
slew limit, and gives the input pins over it a buffer of their own on their
net. With that the flow saw the same 26 pins (343 ps in its own extraction),
put ``eco_slew_1`` in front of the 25 loads, and found none over the limit
after it, at unchanged setup and hold::

   [INFO FLW-0942] eco: 25 pins over the slew limit, 1 input ports without a buffer
   [INFO FLW-0943] eco: eco_slew_1 drives 25 pins of net757
   [INFO FLW-0943] eco: eco_port_2 behind port pix3_ready
   [INFO FLW-0944] eco: 0 pins over the slew limit after the buffers, hold 7.9 ps, setup 47.2 ps

The same step gives ``pix3_ready`` its input buffer back, which repair after
the tree had taken away, so that the port met a register's logic directly.
On the stripe the step found nothing to mend, since its functional
constraints set no case analysis.

Stripe: signoff-stripe-7
------------------------

SIGNOFF PASS, 28 checks passed, with four jobs in 50 minutes::

   PASS  equiv        6 of 6 items passed, 304 s
   PASS  electrical   13 of 13 items passed, 1439 s
   PASS  slack        36 of 36 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 2412 s
   PASS  gatesim      24 of 24 items passed, 2517 s
   PASS  drc          3 of 3 items passed, 2725 s
   PASS  mutants      2 of 2 items passed, 3030 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS interp_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===================================
figure                             signoff-stripe-7
=================================  ===================================
setup slack, SS                    +28.5 ps
hold slack, FF                     +10.0 ps
clock insertion and skew, SS       223 ps and 28 ps
port skew                          15.5 ps
IR drop                            0.82% (5.7 mV)
power, SS                          88.2 mW (77.3 mW in the 16 memories)
cell area, final utilisation       8,201 um2, 74.2%
bench                              799 pixels per kilocycle, 250
                                   occluded per mille, latency 19,
                                   refetch 8, readiness 8 cycles
coverage                           98.4% lines, 97.7% branches
mutants, all and control           26 of 30 (1 more proved equivalent)
                                   and 18 of 20
=================================  ===================================

The 26 of 30 meet the 85% bar with nothing to spare, and only because the
proof of one more mutant finished: were it to time out, that mutant would
count as a survivor and the count would fall below the bar. The four survivors are ``stage_last`` held at 1 in the position
sequencer, a constant bit of the prefetcher's region rotation, one state bit
of the prefetcher's exclusion test and one fill condition of a reference
cache.

The stripe bench gained a stricter readiness check and three frames after
this run (Stripe mutant survivors). Its function run on that bench
(stripe-mutants-1) passes the bench with the same figures and catches 27 of
30 and 20 of 20 mutants.

Top: signoff-top-7
------------------

SIGNOFF FAIL on the mutation count alone, 28 checks passed, with eight jobs
in 101 minutes (the DRC windows took most of it)::

   PASS  equiv        6 of 6 items passed, 678 s
   PASS  bench        14 of 14 items passed, 696 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   13 of 13 items passed, 745 s
   PASS  slack        42 of 42 items passed, 756 s
   PASS  gatesim      20 of 20 items passed, 2302 s
   PASS  ir           2 of 2 items passed, 2389 s
   FAIL  mutants      1 of 2 items passed, 5269 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 6051 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL interp_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===================================
figure                             signoff-top-7
=================================  ===================================
setup slack, SS                    +60.4 ps
hold slack, FF                     +6.1 ps
clock insertion and skew, SS       417 ps and 61 ps
port skew                          40.6 ps
IR drop                            1.68% (11.8 mV), worst on stripe
                                   1's centre line
power                              384.1 mW, 88.2 mW in each stripe
cells                              32,108 in synthesis, 186,152 with
                                   the four stripes
final utilisation                  79.0%
workload                           3040 pixels per kilocycle, 75
                                   beats per block, port busy 819 per
                                   mille, 280 occluded per mille
long latency (265 cycles)          2917 pixels per kilocycle
coverage                           99.2% lines, 98.8% branches
mutants, all and control           24 of 30 and 16 of 20
=================================  ===================================

The bench's ``regions`` and ``onefree`` runs, added after this run, catch
two more mutants (top-mutants-1, 25 of 30, then top-mutants-2, 26 of 30), which
meets 85% with none to spare. The reasons for the four survivors stand in the
top bench's notes (Top testbench runs). The long latency figure, 2917 against 3000, is
the other open item at this level; the workload goal itself is met.

Both levels' own scripts
------------------------

* flat-6 (``make flat-timing``): every mode and corner passes, setup
  +22.7 ps and hold +10.3 ps flat; insertion through both levels 367 to
  451 ps with 68.4 ps of skew at the slow corner without derates, 348 to
  474 ps with them.
* ir-2 (``make top-ir-drop``): with each stripe copy loaded at its own feed
  points, the top drops 0.530% and 0.653%, and both levels 1.294% and 1.472%
  of 3%::

     VDD: stripe 0.764% of 1.0%, top 0.530% of 2.0%, sum 1.294% of 3.0%
     VSS: stripe 0.819% of 1.0%, top 0.653% of 2.0%, sum 1.472% of 3.0%

* the floorplan checks pass at the top; at the stripe every item passes but
  the starting utilisation of 0.600, which is listed and reported open; the
  withdrawn memory check is clean on both levels' netlists, DEFs and GDS.
* the scan shift through every chain passes on both levels' final netlists
  (4 chains at the stripe, 19 at the top), and the four-state reset check
  passes at both levels.
* handoff-2 (``make handoff``): every file written, and each level's
  Liberty model within 1.4 ps of its routed layout at every corner.

The block's cell count above was corrected after release 1.2: it had put
the sign-off command's total without buffers and ties beside the top's
count with them. Both levels now count every standard cell of their
synthesized netlists, the stripe once for each copy (``make block-cells``).
