Release 1.2: spare cells and the revision register
==================================================

Release 1.2 is a new base for metal-only changes. It adds spare cells at
both levels and the ring register ``REVISION`` (0x48), whose bits are driven
by tie cells of their own. The outlines, pins and the rest of the RTL are
those of release 1.1.

Revision register
-----------------

``REVISION`` reads 0x0100: base revision 1 in bits 15:8 and metal revision
0 in bits 7:0. Each bit comes from its own ``TIEHIx1`` or ``TIELOx1`` cell,
instantiated in the ring node (``u_ring_node.u_revision``). Synthesis would
fold the constants into the read logic, so the synthesis script keeps the
cells and their nets under dont_touch, and the flow marks them dont_touch
before the tie fanout repair, which would otherwise replace them with new
cells of other names. In the synthesized top each of the 16 cells drives
one net with one load in the read logic, and all 16 are in the final DEF
under their RTL names. The ring run of the top bench reads the register
after reset and after writes to it.

Spare cells
-----------

Each cluster holds 22 spare cells and 2 tie cells for their inputs
(Frame interpolator specification, Spare cells). The clusters are placed by
``flow/common/spare_cells.tcl`` after global placement at fixed points, then
legalised with the rest and fixed (``place_repair.tcl``). Gates are marked
dont_touch, flops are not, and take the ``clk`` net so that the tree builder
gives them a leaf. The scan order step, which removes buffers and inverters
left driving nothing, now passes over them. The floorplan check counts the
clusters and fails on a cell that is not fixed, an input that is not tied,
an output that drives logic or a flop off the ``clk`` tree, and leaves the
spare flops out of the chain count.

=====================  ====================  ====================
figure                 stripe                top
=====================  ====================  ====================
clusters               16                    14
spare cells and ties   384 (41.8 um2)        336 (36.5 um2)
share of placed cells  0.85%                 0.85%
spare flops            32                    28
starting utilisation   0.531 (0.529 before)  0.191 (0.190 before)
=====================  ====================  ====================

Against the cells of synthesis the clusters are 1.0% of each level (384 of
38,511 and 336 of 32,095).

Development runs
----------------

* stripe-spares-1 and top-spares-1: the first layouts with spare cells.
  The sign-off command's netlist reader stopped on the stripe's final
  netlist: each cluster's tie cell and its net had the same name
  (``spare_c0_tie_a``), which the reader takes as a clash. The tie nets are
  now named ``spare_cN_zero_a`` and ``spare_cN_zero_b``.
* stripe-spares-2 and top-spares-2: the kept layouts, with the final DEFs
  that release-3 built again byte for byte. Sign-off's structure, crossings,
  equivalence, RTL, electrical and slack checks passed on both levels before
  the release run.

======================  ================  ===============  =============  ============
figure                  stripe-outline-2  stripe-spares-2  top-outline-9  top-spares-2
======================  ================  ===============  =============  ============
setup, global route     +23.1 ps          +26.6 ps         +34.5 ps       +4.2 ps
setup, final            +34.4 ps          +30.9 ps         +54.3 ps       +30.8 ps
hold, final             +10.1 ps          +10.2 ps         +7.4 ps        +9.0 ps
global route overflow   2 edges           6 edges          0              0
router markers          0                 0                0              0
======================  ================  ===============  =============  ============

Slack is the flow's own, by its estimates at global routing and on
extracted wires at the end; the release 1.1 figures are those of release-2.
The top's placement moved with the clusters in its north strip, and its
worst path is now into the vector feed registers of the fourth stripe
(``g_feed[3].u_feed.vec_fwd[27]``, +30.8 ps), where it was in the return
store (+54.3 ps).

The stripe's global route now ends with six edges over, against two before.
The tightest area (93.5, 55.9 um) lies in the current-frame cache's channel,
some 5 um above the cluster at (90, 50 um); detailed routing clears all of
them. This is listed in the README's weaknesses.

Release run
-----------

Release run release-3 cloned commit 3f8f0a8 into a new folder with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record``,
``make handoff`` and ``make images`` with eight threads (2 hours 27
minutes). Both levels were built from the RTL to GDS; the final DEFs equal
those of stripe-spares-2 and top-spares-2, byte for byte, and their hashes
stand in ``flow/metal/base.sha256``::

   d13b7f2c584745aa6eeae51f5efe3f15a76f2ac9522e5b2490a14a68f7e9896c  interp_stripe/final.def
   b1d6143e05ffd930f33fdfa3d7afd1488e89dddf8c088470e1835aa13309c83b  interp_top/final.def

From the sign-off runs::

   SIGNOFF PASS interp_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS interp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` has nothing to compare in a checkout that has no copy of the
specification's lock beside it. From the project's own scripts (flat hold
+9.6 ps at the fast corner)::

   PASS flat timing, func at the slow corner
     max       30.8 ps  g_field[0].u_buffer.read_data[27]$_DFFE_PP_/QN -> g_feed[3].u_feed.vec_fwd[27]$_DFFE_PP_/D
   PASS flat timing, shift at the fast corner
   VDD: stripe 0.477% of 1.0%, top 0.572% of 2.0%, sum 1.049% of 3.0%
   VSS: stripe 0.440% of 1.0%, top 0.543% of 2.0%, sum 0.984% of 3.0%
   PASS starting utilisation 0.531 (7620 um2 of cells and taps over 14345 um2 of rows; 0.566 with repair)
   PASS SLVT 12.1% of 45400 cells (LVT 5641, RVT 34281, SLVT 5478)
   PASS 384 spare cells in 16 clusters (41.8 um2, 0.85% of the cells), 32 of them flops outside the chains, all fixed and tied
   PASS SLVT 4.1% of 39757 cells (LVT 2958, RVT 35175, SLVT 1624)
   PASS 336 spare cells in 14 clusters (36.5 um2, 0.85% of the cells), 28 of them flops outside the chains, all fixed and tied
   FAIL stripe: trace status 1, simulator status 0, 4 of 4 chains passed
   FAIL top: trace status 1, simulator status 0, 19 of 19 chains passed

The scan shift bench shifted every chain whole, but the chain trace before
it counted the spare flops as scan flops on no chain (32 in the stripe, 156
at the top with its four stripe copies), and ``make signoff`` stopped there,
before the four-state run and the block cell count. The spare flops stay out
of the chains by design (design review, E2), so the trace was at fault. It
now leaves them out and fails on a spare flop that is on a chain instead
(f6b37ad; seen failing in scan-case-1 on a copy of the placed stripe with one
chained flop renamed ``spare_case_flop``). On release-3's placed netlists the
corrected trace passes, 4 of 4 and 19 of 19 chains, and in the same checkout
the four-state run passed at both levels and the block cell count gave::

   synthesis                                  synth_cells   38,511  4       32,294  186,338
   synthesis, buffers and ties aside          logic_cells   38,505  4       32,258  186,278
   final layout, taps, fill and decaps aside  placed_cells  46,191  4       50,598  235,362

====================================  ==================  ==================
figure (release-3)                    stripe              top
====================================  ==================  ==================
setup, hold (sign-off)                +43.6 ps, +10.1 ps  +53.7 ps, +10.0 ps
insertion, skew, port skew            221, 23, 11.6 ps    441, 69, 40.3 ps
insertion, skew, both levels, SS      --                  388 to 473, 67.0 ps
insertion, skew, both levels, FF      --                  273 to 333, 49.4 ps
drop, own level (VDD, VSS)            0.48%, 0.44%        1.30%, 1.55%
drop, both levels (make top-ir-drop)  --                  1.049%, 0.984%
power                                 88.5 mW             386.2 mW
SLVT share (placed)                   12.1%               4.1%
utilisation, final                    69.9%               77.2%
coverage, lines and branches          98.4%, 97.7%        99.2%, 98.8%
mutants                               27/30, 20/20        26/30, 16/20
====================================  ==================  ==================

The top's clock insertion at its own registers rose from 407 to 441 ps
(signoff-top-9 against signoff-top-10) and stays under the 600 ps limit;
through both levels at the slow corner it is 388 to 473 ps, against 357 to
446 ps in release 1.1.
