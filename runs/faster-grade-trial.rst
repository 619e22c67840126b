Faster grade trial: release 1.3 at 909 ps
=========================================

We laid out both levels of release 1.3's RTL, floorplans and flow with the
core clock at 909 ps (1.1 GHz) in functional mode, to see where the design
stands for a faster speed grade (run speed-trial-1). Release 1.3 itself is
release 1.2's routed base with a change in metal, so the trial is a new base
of release 1.3's RTL (restart clear included) routed from synthesis. Nothing
from the trial is merged: the changes stayed in a scratch clone of commit
418f6a2, whose RTL, constraints and flow equal release 1.3's (a93a528).

Changes in the scratch clone
----------------------------

* ``constraints/interp_stripe/func.sdc``: ``clk`` period 1000 to 909 ps.
* ``constraints/interp_stripe/func.sdc``: port budget written as 500 ps
  instead of half the period, so that it stays as it is in picoseconds.
* ``constraints/interp_top/func.sdc``: ``clk`` period 1000 to 909 ps.
* ``constraints/interp_top/func.sdc``: the three bounds of one core period
  (both resets, and the crossings each way) 1000 to 909 ps.
* ``design.json`` and ``designs/interp_stripe.json``: ``clk`` period and
  target 1.0 to 0.909 ns, for sign-off's runs alone, which read them; the
  flow does not.
* ``build/metal/synth.v`` and ``build/signoff/interp_stripe``: links to the
  trial top's synthesis and the trial stripe's sign-off run, which the top's
  sign-off reads.
* ``make -o base final-top STRIPE_VIEW_SOURCE=routed``: the top was built
  against the trial stripe's own routed views. Without ``-o base`` the routed
  views come from ``make base``, which builds release 1.2.

Uncertainty (30 ps setup, 8 ps hold), derates, port budgets in picoseconds,
the shift constraints (100 MHz) and ``ring_clk`` (100 MHz) were unchanged.
Both levels ran at 8 threads: the stripe took 6 minutes to its final GDS and
the top 8 minutes. The router left no violation at either level.

The figures below come from ``make timing-profile`` and ``make flat-timing``
on the trial's build (speed-trial-1), and from ``make timing-profile`` on
release-6's build with the trial's 20 worst endpoints listed (run
profile-release-6). Setup is at the slow corner, hold at the fast corner. Flat
timing needs each level's extracted wires, so it exists after routing only.

Slack by stage
--------------

=========================  ==========  ==========  =======  ======  ==============
level and stage            setup WNS   setup TNS   failing  hold    release-6
                           (ps)        (ps)        ends     (ps)    setup / hold
=========================  ==========  ==========  =======  ======  ==============
stripe, placement          -14.9       -51.7       14       4.9     27.7 / 3.5
stripe, global route       -3.5        -10.2       9        10.0    26.6 / 10.1
stripe, routed             -18.7       -304.0      43       9.8     30.9 / 10.2
top, placement             -122.7      -13573.7    116      4.6     41.5 / 5.3
top, global route          42.1        0           0        10.1    4.2 / 12.8
top, routed                65.2        0           0        6.6     30.8 / 12.8
flat, routed               11.7        0           0        5.2     30.8 / 10.2
=========================  ==========  ==========  =======  ======  ==============

Flat timing (``scripts/flat_timing.tcl``) passed every check on the trial in
both modes and at both corners: setup +11.7 ps and hold +5.2 ps in
functional mode, setup +367.3 ps and hold +6.6 ps in shift mode.

Failing endpoints by kind
-------------------------

Only the stripe alone fails after routing, and only where its port budget
applies. Flat, no endpoint fails, so the table also gives each kind's worst
slack, where the stripes' edges are real paths.

=====================================  ===================  ==================  ============
kind                                   stripe routed        flat routed         flat,
                                       failing (worst ps)   worst (ps)          release-6
=====================================  ===================  ==================  ============
into fakeram_256x64                    0 (+11.7)            +11.7               +30.9
out of fakeram_256x64                  0 (+179.2)           +179.2              +311.6
into fakeram7_2048x39                  none in the stripe   +261.2              +337.0
out of fakeram7_2048x39                none in the stripe   +459.0              +257.3
inside a unit                          0                    +14.6 (filter)      +45.7
between units                          0                    +39.0               +30.8
into the stripe, read return           43 (-18.7)           +94.1               +36.6
into the stripe, vector bus            0 (+11.6)            +207.1              +160.9
into the stripe, pixels                0 (+5.1)             +363.7              +347.3
out of the stripe, vector bus          0 (+163.0)           +127.1              +114.4
out of the stripe, read return         0 (+125.3)           +283.0              +72.1
out of the stripe, tile request        0 (+119.3)           +109.3              +92.2
into the stripe, configuration         0 (+74.2)            +106.3              +68.4
top output ports (AXI address)         none in the stripe   +62.6               +56.4
=====================================  ===================  ==================  ============

By unit the 43 routed failures of the stripe alone are all ``rd_ret_valid``
and ``rd_ret_frame`` into the landing and credit registers of
``reference_cache`` (11 cells, about 300 ps of cells behind a 500 ps input
budget). At placement the 14 were ``pix_ready`` into the sequencer's credits
(-14.9 ps), the read return into the caches (10, -6.8 ps) and a vector input
into the occlusion classifier (2, -5.8 ps). At global route the 9 were seven
fill writes into ``fakeram_256x64`` (-3.5 ps) and two ``scan_en`` inputs.

The top's 116 failing endpoints at placement are the core-to-ring crossing
into ``u_config_sync.status_view``. Its bound was missing from the flow's
constraints between the scan swap and the clock tree, because the swapped
flops are new instances, and the timer took the nearest edges of the two
clocks instead: a launch at 9,999 ps against a capture at 10,000 ps, since
909 ps and 10 ns have no common period in reach (STA-1010). From the tree
on, where the flow reads the constraints again, the bound applies and these
paths have +817 ps. At 1000 ps the nearest edges are a full period apart, so
release 1.3's runs never showed it.

Worst distinct paths, flat
--------------------------

Bits and stripe copies are taken together. Cell, wire and setup times are in
ps along the data path, with no macro delay on any of them, since each
starts at a register; skew is capture minus launch insertion. The last
column gives the cycles that the specification's bounds leave for one more
stage on the path (Frame interpolator specification, Issue, entry and
latency; Frame interpolator budgets, Latency).

==  =====  =====  =============================================================  =====  ====  ====  =====  ====  ==========================
#   slack  rel-6  path (stripe copy, start to end)                               cells  cell  wire  setup  skew  cycles left for a stage
==  =====  =====  =============================================================  =====  ====  ====  =====  ====  ==========================
1   11.7   54.5   0: prev tile 3 lines to bank l1 w0 lo ``wd_in[3]``             20     724   23    50     -57   0 (readiness 8 of 8)
2   12.5   57.8   3: prev ``tile_written[2][2]`` to bank l1 w0 hi ``wd_in[10]``  24     696   34    50     -68   0 (readiness 8 of 8)
3   12.7   58.3   3: prev ``tile_written[2][2]`` to bank l1 w1 hi ``wd_in[10]``  24     696   33    50     -68   0 (readiness 8 of 8)
4   12.7   54.4   3: prev tile 3 lines to bank l1 w1 lo ``wd_in[3]``             20     725   23    50     -57   0 (readiness 8 of 8)
5   14.4   83.2   1: prev tile 3 lines to bank l0 w0 hi ``wd_in[39]``            22     651   83    50     -67   0 (readiness 8 of 8)
6   14.6   53.3   0: cur filter ``vertical_fraction[0]`` to ``sample[19]``       17     760   4     24     -72   3 (latency 19 of 22)
7   19.9   59.9   1: cur tile 2 lines to bank l1 w1 lo ``wd_in[36]``             23     699   24    50     -75   0 (readiness 8 of 8)
8   21.5   77.5   1: cur tile 2 lines to bank l1 w0 hi ``wd_in[48]``             25     701   18    50     -78   0 (readiness 8 of 8)
9   22.2   53.3   1: prefetcher ``back_cache`` to ``region_value[6]``            24     724   8     35     -74   no pixel bound; lead
10  23.0   80.2   0: cur tile 2 lines to bank l1 w1 hi ``wd_in[48]``             25     699   19    50     -79   0 (readiness 8 of 8)
11  23.1   46.9   1: cur tile 2 lines to bank l1 w0 lo ``wd_in[36]``             23     699   25    50     -71   0 (readiness 8 of 8)
12  23.7   82.3   1: prev tile 3 lines to bank l0 w1 hi ``wd_in[39]``            22     651   83    50     -58   0 (readiness 8 of 8)
13  25.4   108.1  0: prev tile 1 lines to bank l0 w1 lo ``wd_in[36]``            21     658   74    50     -64   0 (readiness 8 of 8)
14  25.7   107.9  3: prev tile 1 lines to bank l0 w0 lo ``wd_in[36]``            21     658   73    50     -65   0 (readiness 8 of 8)
15  25.8   64.3   1: cur tile 2 lines to bank l0 w0 hi ``wd_in[2]``              22     669   50    50     -73   0 (readiness 8 of 8)
16  27.3   118.7  1: cur tile 2 lines to bank l0 w0 lo ``wd_in[46]``             21     640   75    50     -76   0 (readiness 8 of 8)
17  27.5   64.7   0: cur tile 2 lines to bank l0 w1 hi ``wd_in[2]``              22     669   49    50     -74   0 (readiness 8 of 8)
18  27.5   80.2   1: prev ``tile_written[2][2]`` to bank l0 w0 hi ``wd_in[12]``  23     666   59    50     -71   0 (readiness 8 of 8)
19  27.6   95.7   0: cur tile 2 lines to bank l0 w1 lo ``wd_in[22]``             21     656   57    50     -79   0 (readiness 8 of 8)
20  37.3   127.5  0: prev ``tile_written[2][2]`` to bank l0 w1 lo ``wd_in[4]``   20     647   70    50     -69   0 (readiness 8 of 8)
==  =====  =====  =============================================================  =====  ====  ====  =====  ====  ==========================

The fill writes (all but paths 6 and 9) run from a tile's lines in the
landing buffer or its written flags, through the choice of tile and word, to
the bank data mux. A stage in the filter (path 6) also takes one of the 2
cycles that the refetch distance leaves (8 of 10). The
trial's paths are from ``flat_6_final_slow.groups`` and release-6's slack of
the same endpoints from the endpoint table of profile-release-6. Below +50
ps the flat design has 2,992 endpoints: 2,860 into ``fakeram_256x64``, 104
inside units (filter 56, prefetcher 44, vector window 4) and 28 between the
stripe's own logic and the address generator or blend. The top alone has
none: its closest path after routing is the AXI read master's address
arithmetic at +65.2 ps, and at global route it was the return store at +42.1
ps.

What the flow's repairs did
---------------------------

=======================================  ===============  ===============  ===============  ===============
figure                                   stripe, trial    stripe, rel.     top, trial       top, rel.
=======================================  ===============  ===============  ===============  ===============
timing buffers added / removed,          3159 / 4546      2006 / 529       481 / 678        337 / 1148
placement
timing buffers added / removed, tree     4640 / 3792      595 / 2785       577 / 581        293 / 336
timing buffers added / removed, global   257 / 497        0 / 0            295 / 1020       1733 / 970
route
cells resized up or down, all stages     27335            11785            26556            27146
Vt swaps, all stages                     41603            15571            19770            16803
hold buffers, all stages                 2175             2129             1942             2566
starting utilisation (floorplan check)   0.535            0.531            0.192            0.191
SLVT share at placement (floorplan       14.9%            12.1%            8.1%             4.1%
check)
routed cells without taps and fill       48,238           46,191           48,546           50,598
SLVT share of those                      16.8%            12.0%            11.7%            10.9%
flow's area, start to routed (um2)       19004 to 19803   18943 to 19649   129881 to        129840 to
                                         (68 to 70%)      (67 to 70%)      131468 (76-77%)  131580 (76-77%)
global route overflow                    0                6                0                0
flow's power at the slow corner          115 mW           111 mW           57.6 mW          51.2 mW
=======================================  ===============  ===============  ===============  ===============

The starting utilisation and the placement's SLVT share come from
``scripts/floorplan_check.tcl`` run in the flow on each level's placed DEF,
as ``make check-floorplan-stripe`` runs it; the routed counts and shares also
hold the clock tree and the hold buffers.

The stripe reached 909 ps by sizing and threshold more than by buffers: it
swapped 2.7 times as many cells to a faster threshold, its SLVT share rose
from 12.0% to 16.8%, and it has 4.4% more cells, with 0.8% more area. The
top changed little. The block's power by the flow's estimate rises from 495
to 518 mW (four stripes and the top), 4.5%, less than the clock's 10%,
since the leakage and the memories' share do not scale.

Clock through both levels
-------------------------

=======================================  ================  ================
figure (no derates, ps)                  trial             release-6
=======================================  ================  ================
insertion at SS, every sink              389.9 to 479.3    388.3 to 473.1
skew at SS                               67.9              67.0
insertion at FF                          265.5 to 334.0    273.0 to 333.3
skew at FF                               56.2              49.4
top trunk at SS                          202.7 to 225.3    211.6 to 230.5
stripe's own tree at SS                  192.1 to 240.4    198.6 to 238.9
=======================================  ================  ================

Sign-off's timer
----------------

Sign-off's slack and electrical checks ran on both trial layouts
(signoff-trial-stripe-1 and signoff-trial-top-1, 9 and 13 minutes at four
jobs). For them the clone's design descriptions also gave ``clk`` 0.909 ns,
and the top's run read the trial's top synthesis and the trial stripe's run.

=================================  =======================  =======================
figure                             stripe                   top
=================================  =======================  =======================
setup at SS                        -11.3 ps, 21 of 39,029   +72.9 ps
                                   endpoints miss
hold at FF                         +9.6 ps                  +7.5 ps
electrical (slew, capacitance)     13 of 13 passed          13 of 13 passed
=================================  =======================  =======================

Every one of the stripe's 21 misses starts at ``rd_ret_valid``. Inside the
stripe sign-off reads the filter at +19.0 ps and the closest fill write at
+25.1 ps, 4 to 13 ps better than the flow's timer on the same paths.

What a 1.1 GHz grade would need
-------------------------------

These are estimates from one trial, not results.

* **Fill writes into the cache memories** (2,860 endpoints within 50 ps,
  worst +11.7 ps, 20 to 25 cells behind the landing buffer's word select in
  ``reference_cache``). No cycle is free: a tile's lines become valid once
  its last half fill is written, and the ready allowance is 8 of 8 cycles. It
  closed here by sizing and SLVT. For margin, the fill's tile and word can be
  chosen a cycle ahead from registered state, so that the cycle before the
  write holds only the landing buffer's read and the bank data mux. That is
  an RTL change to ``reference_cache`` with no added cycle, and the bench's
  fill and readiness checks must still hold. A stage that delays the write
  would need the allowance raised, which the budgets already question (about
  20 cycles are needed after occluded blocks).
* **Bilinear filter** (+14.6 ps, 17 cells). A stage in ``bilinear_filter``
  costs two cycles of latency (both passes) and one of refetch distance:
  latency 21 of 22 and refetch 9 of 10, and the sequencer's empty slot moves
  with it (``position_sequencer``). Sizing reached +14.6 ps without it.
* **Prefetcher's region allocation** (+22.2 ps, 24 cells, ``tile_prefetcher``).
  No pixel bound applies, since the prefetcher works two blocks ahead (682.7
  cycles of lead). The allocation updates its own state each take, so a
  stage halves its rate unless the next take waits a cycle. Sizing is enough
  for now.
* **The stripe's input ports** (43 failures alone, -18.7 ps). The paths are
  real: flat, the read return into the stripes has +94.1 ps. The fix is the
  port budget, written as a share of the period or re-split between the
  levels, which is a constraint change and no RTL. Registering ``rd_ret_``
  inside the stripe would cost a cycle of the 8 of readiness, so it is ruled
  out.
* **Top level** (AXI read master's address arithmetic +65.2 ps, return store
  +42.1 ps at global route, AXI outputs +62.6 ps flat against a 450 ps output
  budget). Nothing is needed at 909 ps. A stage in the return
  store would cost throughput at a long read latency, where the top already
  misses 3000 pixels per kilocycle, so none should be added there.
* **Constraints and flow.** The crossing bounds must reach the flow's
  constraints before the scan swap renames the flops, and the crossing of
  ``clk`` and ``ring_clk`` needs a check that the bound applies at every
  stage, since 909 ps has no common period with 10 ns. The specification's
  derivation of the ``STATUS`` read bound names ``clk`` at 1 ns; with a
  shorter period the ``clk`` flops only make it earlier, but the text needs
  restating. Hold is +5.2 ps flat against +10.2 ps, so the hold margins of
  the flow need to stay.

No group appears to need a change of the specification to close at 909 ps
in this flow. The fill write path is the one we think could fail in a real
base: it has no cycle to give, and its margin (+11.7 ps in the flow, +25.1
ps in sign-off) is about the 24 ps that the top's own flow slack moved
between releases 1.1 and 1.2 when only its placement changed.

Not checked
-----------

* Of sign-off, only slack and electrical ran on the trial, each level
  alone; its drop, DRC, equivalence and the other checks are unknown.
* The trial is one run of one seed at 8 threads.
* ``scripts/flat_timing.tcl`` and ``make timing-profile`` read the trial's
  constraints from the clone, so their figures are at 909 ps; the
  comparison columns are release-6's build at 1000 ps.
