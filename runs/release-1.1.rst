Release 1.1: the outline revision
=================================

Release 1.1 changes the floorplans of both levels and nothing else: the RTL is
that of release 1.0 (RTL commit fbd624b). The stripe's outline had been frozen
at RTL freeze for 30,898 cells, and the read path revision brought the stripe
to 38,511, so it started placement at 0.600 of its rows against the
specification's 0.50 to 0.54 (stripe-route-7). The outlines now follow the
cells again.

Stripe outline
--------------

The cells and taps of the read path revision cover about 7,600 um2. At 0.52
they need about 14,600 um2 of rows, some 1,950 um2 more than the 12,633 of
the frozen 113.2 x 240 um outline. Where that area should go was read from
stripe-route-7 with ``scripts/stripe_regions.py`` (cell area by unit and
region from the placed cells, wire length by layer and region from the routed
DEF, as a share of the region's tracks):

=================  =======  =======  ===============  ========  ===============
stripe-route-7     north    south    channel, west    centre    channel, east
=================  =======  =======  ===============  ========  ===============
area, um2          4,283    3,110    2,312            2,936     2,312
cells over area    0.65     0.63     0.46             0.51      0.46
M3 track share     0.25     0.21     0.40             0.30      0.47
M5 track share     0.24     0.08     0.56             0.53      0.74
M6 track share     0.14     0.10     0.11             0.26      0.30
=================  =======  =======  ===============  ========  ===============

The placer spreads cells to its target density everywhere (a 4 um density
map of the placed stripe reads 0.55 to 0.75 in nearly every bin), so the
placement density alone does not say where the logic is short of room. The
wires do: the two cache channels and the centre column carry the vertical
traffic between the north edge's pins, the macros' pin edges and the south
band, and use 0.53 to 0.74 of their M5 tracks, against 0.08 to 0.24 in the
bands. The previous-frame cache's channel was also where global routing ran
one track short (the stripe's global route settings say so). The caches
already spill 0.9 to 1.0 thousand um2 each into the north band, around the
return pins.

So most of the added area went into the columns between the macros, and the
rest into the north band:

* width 113.2 to 118.8 um: each cache channel 13.5 to 15.66 um (40 sites
  more), the centre column 17.16 to 18.44 um;
* height 240 to 243 um, all in the north band above the macro stack
  (38.6 to 41.6 um); the south band stays at 28 um.

The die is 22 by 45 supply strap pitches (5.4 um): 2,200 sites and 2,475
M5 tracks across, 900 rows high. Its area, 28,868 um2, lies under the
specification's ceiling of 29,800. The sixteen macros keep their four columns
of four, pins facing the logic, with the halves of each bank one above the
other.

The first placement (stripe-outline-1) started at 0.530 (7,608 um2 of cells
and taps over 14,345 um2 of rows; the floorplan check passes it), and its
global routing ended with no overflow. Two more stripe layouts followed for
the top (below):

==================  =========================================  ==========  =========  =========
run                 change                                     start util  overflow   setup
==================  =========================================  ==========  =========  =========
stripe-outline-1    118.8 x 243 um, 15.66 um channels          0.530       0          +15.5 ps
stripe-outline-2    reset, scan and vector pins spread over    0.529       2          +34.4 ps
                    18 um of the north edge (kept)
stripe-outline-3    channels of 16.2 um, centre 17.36 um       --          1          +47.3 ps
==================  =========================================  ==========  =========  =========

Overflow is counted in gcell edges at the end of global routing, setup is the
flow's own slack on the final layout with extracted wires. The kept layout,
stripe-outline-2, reaches detailed routing with two global route edges one
track over, both vertical, in the previous-frame cache's channel at x = 25.7
um, and routes with no violation. stripe-outline-3 left one such edge, but
the top with it left one as well, so it was not kept.

Top outline and the north strip
-------------------------------

The top keeps four stripes in a row with 12 um channels from x = 62 um, the
vector memories in the west column and the north strip above the stripes.
Release 1.0's top (top-route-12) went to detailed routing with 46
overflowed global route edges, all horizontal and all in the north strip:
28 of them in one gcell column at x = 173.9 um, the rest in a few other
columns. Tracing the wires that cross that column (top-route-12's routed DEF)
gave about 1,400 signal nets, most of them the return store's own: it is laid
out bit by bit along the strip from x = 60 to 300 um, and the select lines of
its 32 entries and the buffers that repair hung on them cross every bit. The
overflowing gcells are single columns where those buffers and the store's
multiplexers stand densest.

The runs below were judged at global routing. Each has the new stripe's
outline; the die is 576.72 um wide (stripe pitch 130.8 um).

==============  ============================================  =========  =========
run             change                                        overflow   setup
==============  ============================================  =========  =========
top-route-12    release 1.0: 554 x 288 um, 40 um strip,       46         --
                placement density 0.55
top-outline-1   576.72 x 295 um, 44 um strip                  21         +44.8 ps
top-outline-2   576.72 x 299 um, 48 um strip                  19         -17.7 ps
top-outline-3   placement density 0.45                        9          +27.4 ps
top-outline-4   placement density 0.40                        6          +24.4 ps
top-outline-5   read data pins spread (below)                 1          +33.0 ps
top-outline-6   placement density 0.35 (not kept)             7          +33.3 ps
top-outline-7   0.40, with stripe-outline-2                   7          +21.8 ps
top-outline-8   0.40, stripe-outline-1, rows 3.24 um off      1          +44.5 ps
                the stripes
top-outline-9   0.40, stripe-outline-2, rows 3.24 um off      0          +34.5 ps
                the stripes (kept)
top-outline-10  as 9, with stripe-outline-3                   1          +40.8 ps
==============  ============================================  =========  =========

Setup is the flow's slack after global routing, by its estimates. What each
kept change is for:

* A taller strip (48 um) gives every column a fifth more horizontal tracks;
  alone it changed little (46 to 19), since the store then grew shorter
  rather than thinner.
* A lower placement density (0.40) spreads the store over more of the strip
  and thins its densest columns: 19 to 6.
* In top-outline-4 two of the remaining columns stood at the ends of the
  read data pins, which the pin placer had packed into 25 um
  (x = 239 to 264 um): all 256 data wires fanned out sideways from that
  stretch to bits spread over 300 um. The read data pins now stand one every
  ten M5 tracks (0.48 um) over 127 um: 6 to 1.
* The last edges lay in the first microns above the stripes' north edges,
  where the 1,900 stripe pins meet the strip's wires, and above each stripe's
  north-west corner, where the vector buses come down to the stripe's vector
  pins, packed into 7 um. The strip's rows now start 3.24 um (12 rows) above
  the stripes, and the stripe's reset, scan and vector pins stand one every
  five M5 tracks over 18 um: 0 edges.

Note that the counts move by several edges from one placement to the next
(top-outline-6 and -7 went up, not down), so the share of each change in the
result is not measured; what is measured is that the kept set reaches
detailed routing with no overflow (top-outline-9). The lower density costs
setup slack at global routing (+34.5 ps against +44.8 in top-outline-1), and
the top's die grew from 159,552 to 172,439 um2, under the ceiling of 172,500.

Detailed routing of top-outline-9 left three violations after its rounds (two
shorts on M2 and M4 at x = 492.7 um and a corner spacing to ``VSS`` on M3 at
x = 352.4 um, all about 7 um above the stripes), and a plain further call kept
them. The route stage now calls the router again with the wires of the nets
named in the violations taken out (``flow/common/post_route.tcl``); one
further call then closed all three, and the routed top has no violation.

Release run
-----------

Release 1.1 is commit 3d3055a. Run release-2 cloned that commit into a new
folder with an empty build folder and ran, one after the other::

   make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8 CPU_SET=0-9
   make handoff TOOL_THREADS=8 CPU_SET=0-9
   make images TOOL_THREADS=8

It started at 20:26 UTC on 2026-12-24 and ended 2 hours 59 minutes later;
every step passed. ``make handoff`` wrote every hand-off file, and the check
of both levels' Liberty models against their layouts passed at all three
corners. The pictures that ``make images`` wrote are the committed ones.
Both levels were built from the RTL to
GDS, and their final DEFs are the same files, byte for byte, as those of
stripe-outline-2 and top-outline-9; the top's route stage again left three
violations after its first call and closed them in the second. The stripe's
whole sign-off run (signoff-stripe-9) took 34 minutes and the top's
(signoff-top-9) 113 minutes, with eight jobs each. The sign-off check
``lock`` is not applicable in a checkout that has no locked limits beside it.
The same commit passed the project's checks (``.ci/run``) in another clean
checkout with an empty HOME: 6 of 6 in 48 minutes on five cores
(ci-release-2).

Stripe: signoff-stripe-9
~~~~~~~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 27 checks passed::

   PASS  bench        15 of 15 items passed, 1083 s
   PASS  routing      6 of 6 items passed, 1278 s
   PASS  coverage     3 of 3 items passed, 1452 s
   PASS  power        3 of 3 items passed, 1620 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  mutants      2 of 2 items passed, 1936 s
   PASS  ir           2 of 2 items passed, 1972 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS interp_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. image:: ../doc/images/interp_stripe_routed.png
   :width: 240

The routed stripe of release-2: the sixteen ``fakeram_256x64`` in four
columns, pins facing the wider channels and centre column.

Top: signoff-top-9
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 28 checks passed::

   PASS  lvs          7 of 7 items passed, 1627 s
   PASS  power        4 of 4 items passed, 2198 s
           note: each interp_stripe counts with the 88.49 mW of its own run
   PASS  routing      6 of 6 items passed, 2509 s
   PASS  gatesim      24 of 24 items passed, 2518 s
   PASS  ir           2 of 2 items passed, 2809 s
   PASS  mutants      2 of 2 items passed, 5370 s
   PASS  drc          3 of 3 items passed, 6763 s
   SIGNOFF PASS interp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. image:: ../doc/images/interp_top_routed.png
   :width: 580

The routed top of release-2, with its M7 to M9 supply straps left out.

Figures
~~~~~~~

=================================  =====================  =====================
figure                             signoff-stripe-9       signoff-top-9
=================================  =====================  =====================
setup slack, SS                    +44.0 ps               +68.1 ps
hold slack, FF                     +10.0 ps               +9.0 ps
clock insertion and skew, SS       221 ps and 21 ps       407 ps and 68 ps
port skew                          11.0 ps                34.8 ps
router and DRC markers             0 and 0                0 and 0
IR drop, VDD and VSS               0.52% and 0.49%        1.30% and 1.55%, on
                                                          the centre lines of
                                                          stripes 3 and 2
power                              88.5 mW (77.4 mW in    385.4 mW, 88.5 mW in
                                   the 16 memories)       each stripe
cells, synthesis                   38,511                 32,095 (186,139 with
                                                          the four stripes)
cell area, final utilisation       8,234 um2, 69.8%       8,722 um2, 77.0%
die area                           28,868 um2             172,439 um2
bench                              799, 250, 19, 8, 8     3040, 75 beats, 819
                                                          per mille, 280; 2917
                                                          at 265 cycles
coverage, lines and branches       98.4% and 97.7%        99.2% and 98.8%
mutants, all and control           27 of 30 and 20 of 20  26 of 30 and 16 of 20
=================================  =====================  =====================

The project's own scripts in release-2 (the end of ``make signoff``): flat
timing passes in both modes at both corners, setup +34.4 ps and hold +7.4
ps; insertion through both levels 357 to 446 ps with 71.8 ps of skew at the
slow corner without derates (339 to 469 ps, 129.4 ps with them), 247 to
314 ps and 55.5 ps at the fast corner; the drop of both levels with each
stripe copy at its feed points: 1.063% and 1.013% of 3%.

The block's cell count above was corrected after release 1.2: it had put
the sign-off command's total without buffers and ties beside the top's
count with them. Both levels now count every standard cell of their
synthesized netlists, the stripe once for each copy (``make block-cells``).
