Stripe sign-off
===============

The routed stripe (stripe-route-4, RTL d8b3b8e) signed off in its third run
(signoff-stripe-3), with its drop analysis fed at the 308 points of each rail
where the top's M7 straps cross its M6 straps over the first stripe.

::

   PASS  slack        36 of 36 items passed, 196 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  ir           2 of 2 items passed, 877 s
           note: static, with ideal supplies: VDD at the 308 points of power.sources; VSS at the 308 points of power.sources
   PASS  rtl          7 of 7 items passed, 1116 s
   SIGNOFF PASS interp_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ================  ==========
figure                 signoff-stripe-3  limit
=====================  ================  ==========
setup slack (SS)       +23.8 ps          0
hold slack (FF)        +8.8 ps           0
clock latency (SS)     219 ps            300 ps
clock skew             32 ps             100 ps
IR drop                0.70% (4.9 mV)    1.0%
power                  87.6 mW           --
utilisation            70.6%             --
throughput             799 per 1000      750
latency, refetch       19, 8 cycles      22, 10
=====================  ================  ==========

The first two runs failed on two things, both settled in the configuration:

* structure: 21 inputs that nothing reads, bits 31:30 of each pixel word of a
  tile beat (zero in frame memory), bits 3:0 of ``frame_x0`` (a stripe starts
  on a multiple of 1,920 columns) and ``test_mode`` (the clock gates take their
  test enable from ``scan_en``). They are listed as allowed, each with its
  reason.
* rtl: about 1,900 registers read as different from the RTL, behind 17 to 27
  registers with no partner. The RTL names some pipeline registers by an
  assign or an output port (``delay_valid[0] = e8_valid``,
  ``level_valid[0] = e1_valid``, the sequencer's ``issue_slot``), the netlist by
  the register itself, and everything behind such a name failed to compare.
  Listing the single alias names as retimed did not reach the registers behind
  them; listing the seven units did, and the run's random simulation and the
  equivalence proof (equiv, 6 of 6) cover them.

The signed-off layout predates two later changes to the steps after the tree
(the scan order's port buffer and the input buffers, in the top routing
record). The next build of the stripe runs those steps again.

This revision
-------------

signoff-stripe-5 ran whole on stripe-route-6 (RTL a97e712, BG_CANDIDATES 5,
the reworked bench) with ``--record``::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed     (0.76%, fed at 1,804 points)
   PASS  mutants      2 of 2 items passed     (26 of 30, control 19 of 20)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS interp_stripe: 28 passed

It is the first stripe run after the flow began to time its extracted wires,
and it includes the scan-order and input-buffer steps named above. Setup
+26.7 ps, hold +8.0 ps at FF, insertion 211 ps, skew 29 ps, 87.2 mW. The
earlier run on stripe-route-5 (signoff-stripe-4) failed only on mutants, at
23 of 30 with the bench written for nine candidates.

Rebuild from a clean checkout
-----------------------------

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of 1927b14 with an empty build folder. It rebuilt both levels from the RTL to
GDS and ran both whole sign-off runs and the project's own checks. The stripe's
run (signoff-stripe-6) repeated signoff-stripe-5 to the last digit (setup
+26.652 ps, hold +7.981 ps, 87.194 mW, 30,898 cells), with the bench that now
replays the half fill rule::

   PASS  bench        15 of 15 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 707 s   (27 of 30, control 20 of 20)
   SIGNOFF PASS interp_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three mutants survive in the full draw. One is at the exclusion test, which
cannot act at five candidates. The other two, a retire flag that loses its
clear and the prefetcher's allocation pointer kept across a frame start, left
every port trace of the twelve runs unchanged in a separate replay, so they are
taken as equivalent at the ports, without proof.
