Frame interpolator integration notes
====================================

The interpolator is handed to the chip as one hardened block, ``interp_top``
(576.72 x 299 um), which holds four placed copies of the hardened stripe
``interp_stripe`` (118.8 x 243 um) and the two vector memories. It reads frame
memory over one AXI4 read port with 256-bit data, drives four 30-bit pixel
streams to the panel timing block and is configured over the chip's register
ring. Ports, registers and formats are specified in the Frame interpolator
interface, the behaviour behind them in the Frame interpolator specification,
and the derivation of the budgets below in Frame interpolator budgets.

Every figure below names the run that made it. This is release 1.2, commit
3f8f0a8, built from a clean checkout with an empty build folder in release
run release-3: the RTL of release 1.1 with the read-only register
``REVISION``, and spare cells at both levels, in the outlines and with the
pins of release 1.1. The final databases are those of runs stripe-spares-2
and top-spares-2, byte for byte. Both levels are signed off in release-3's
whole sign-off runs, SIGNOFF PASS for the stripe (signoff-stripe-10) and for
the top (signoff-top-10). Power and drop are read from the reports of those
two runs, the clock insertion through both levels from the flat timing that
``make signoff`` runs on the same layouts, and the files below from
``make handoff`` in the same run. Release 1.2 differs from release 1.1
(commit 3d3055a) in the cells and wires inside both levels, so a chip that
took release 1.1 takes the GDS, netlists, SPEF and timing models again; the
outlines and pins are unchanged. Release 1.0 (commit 2074e44) had the
outlines 113.2 x 240 um and 554 x 288 um and other pin positions.

Release 1.3 (commit a93a528, release run release-6) changes the top in its
metal layers alone: ``STATUS.axi_error`` is also cleared after a restart is
taken (Frame interpolator specification, AXI error flag), and ``REVISION``
reads 0x0101. Both levels are signed off (signoff-stripe-12,
signoff-top-12). A chip that took release 1.2 keeps the stripe's files,
which are release 1.2's byte for byte (its GDS but for the dates written
into it), and the top's LEF, also the same bytes; it takes the top's GDS,
netlists, SPEF and timing models again, whose metal layers and connections
changed. The figures below are release 1.2's. Release-6 gave the same
setup (+53.7 ps), power (386.2 mW) and drop of both levels (1.049% and
0.984%), hold +10.4 ps against +10.0, and port register arrivals within
0.1 ps of release 1.2's.

Hand-off files
--------------

``make handoff`` builds both routed levels to their final databases and writes
these files into ``build/handoff/``. None of them is committed.

===============================  ======  ===========  ===========  =================
file                             level   corner       mode         make target
===============================  ======  ===========  ===========  =================
``interp_top.gds``               top     --           --           ``handoff``
``interp_stripe.gds``            stripe  --           --           ``handoff``
``interp_top.lef``               top     --           --           ``views-top``
``interp_stripe.lef``            stripe  --           --           ``views-stripe``
``interp_top_CORNER.lib``        top     slow, fast,  func         ``views-top``
                                         typ
``interp_stripe_CORNER.lib``     stripe  slow, fast,  func         ``views-stripe``
                                         typ
``interp_top_CORNER.spef``       top     slow, fast,  --           ``views-top``
                                         typ
``interp_stripe_CORNER.spef``    stripe  slow, fast,  --           ``views-stripe``
                                         typ
``interp_top.v``                 top     --           --           ``handoff``
``interp_top_power.v``           top     --           --           ``handoff``
``interp_stripe.v``              stripe  --           --           ``handoff``
``interp_stripe_power.v``        stripe  --           --           ``handoff``
``interp_top_MODE.sdc``          top     --           func, shift  ``handoff``
``interp_stripe_MODE.sdc``       stripe  --           func, shift  ``handoff``
``checks/*``                     both    slow, fast,  func         ``check-liberty``
                                         typ
===============================  ======  ===========  ===========  =================

* The top's GDS contains the four stripes merged. The stripe's GDS is the
  same cell on its own.
* Each Liberty model is written in a session with only its corner loaded,
  from the level's functional constraints without ``set_driving_cell``, so
  no driver delay is counted into its arcs. The models carry setup, hold and
  clock-to-output against ``clk`` or ``ring_clk`` and each clock pin's
  insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``).
  Clock-to-output and insertion leave the on-chip variation derates out, so
  the chip applies its own. The setup and hold figures already hold the
  block's 5% derates.
* The process kit has one set of extraction rules, so the three SPEF files
  of a level come from the same rules. Each corner's session extracts on its
  own, and the files differ only in rounding and node numbers (in release-1,
  at most 734 of 3.75 million lines between two of the top's files and at
  most 747 of 2.72 million between two of the stripe's).
* ``*.v`` has no supply pins and leaves out taps, fill and decaps.
  ``*_power.v`` has every cell with ``VDD`` and ``VSS``, for LVS and
  power-aware simulation.
* ``*_MODE.sdc`` holds the block's constraints of that mode as the timer
  reads them on the extracted layout. The port budgets are given against a
  register clock pin near the mean arrival (``-reference_pin``), and the
  block's own port drivers and loads are left out, since the chip's cells
  take their place.
* The withdrawn memory check passes on every hand-off netlist, LEF and GDS
  (release-1).

Model check
~~~~~~~~~~~

The sign-off command times the top by the stripe's model but does not judge a
model against its layout, so the project checks this itself
(``make check-liberty``, part of ``make handoff``). Each port's worst setup,
hold and clock-to-output, and each clock pin's insertion, is timed in the
routed level with its extracted wires and in the model alone, with the same
clocks, derates and 4 fF load, no port delay and ideal input edges. A model
fails on a miss of more than 5 ps or 2% of the layout's figure, whichever is
larger. In release-1 every port of both levels at all three corners is within
1.4 ps. The worst miss is 1.4 ps in the top's model at the slow corner
(``axi_arvalid``, clock to output), and 0.6 ps in the stripe's. The check
fails as it should on a model written with an ideal clock
(``make check-cases``).

Note that the models leave out exceptions that end inside the block (the
``set_max_delay`` bounds of the clock crossings), which the timer warns about.
No interface port path is affected, since the crossings start and end at
internal registers.

Outline, pins and layers
------------------------

===========================  ==============================================
item                         top (``interp_top``)
===========================  ==============================================
outline                      576.72 x 299 um, origin at the south-west corner
class                        ``BLOCK``
signal layers owned          M1 to M7 over the whole outline
supply layers                M8 (horizontal) and M9 (vertical) straps,
                             ``VDD`` and ``VSS`` pins on M9
blockages                    M1 to M9 are obstructed over the whole outline
                             outside the pins; the chip routes nothing
                             over the block
===========================  ==============================================

The pins of each interface lie together on one edge, with bits in ascending
order in the direction given. All positions are pin centres in um from the
block's origin (top-outline-9's final DEF; release 1.2 keeps every pin).

==============================================  ====  =====  =======================================
pins                                            edge  layer  position and order
==============================================  ====  =====  =======================================
``axi_arvalid``, ``axi_arready``,               N     M5     x = 231.5 to 236.3, in this order
``axi_araddr[0:31]``, ``axi_arid[0:3]``,                     from west to east
``axi_arlen[0:7]``, ``axi_arsize[0:2]``,
``axi_arburst[0:1]``
``axi_rvalid``, ``axi_rready``,                 N     M5     x = 238.4 to 365.1, one every 0.48 um,
``axi_rid[0:3]``, ``axi_rresp[0:1]``,                        in this order from west to east
``axi_rlast``, ``axi_rdata[0:255]``
``pixN_valid``, ``pixN_ready``,                 S     M5     under stripe N, from west to east:
``pixN_data[0:29]``                                          x = 111.7, 242.9, 373.1 and 503.8 to
                                                             3.0 um further east
``rst_n``, ``ring_clk``, ``ring_rst_n``,        W     M4     y = 269.0 to 269.3, from south to
``frame_sync``                                               north
``clk``                                         W     M4     y = 275.0
``ring_in_data[0:7]``, ``ring_in_valid``,       W     M4     y = 279.1 to 280.7, from south to
``ring_out_data[0:7]``, ``ring_out_valid``                   north
``test_mode``, ``scan_en``, ``scan_in[0:18]``,  W     M4     y = 72.2 to 75.9, from south to north
``scan_out[0:18]``
==============================================  ====  =====  =======================================

The stripe is placed by the top and needs nothing from the chip. Its LEF is
handed over for a flat view of the hierarchy. Its pins are on M5, ``pix_`` at the south
edge and the rest at the north edge, from west to east: reset, scan and ``vec_`` one every 0.24 um from
x = 2.0 um, ``rd_ret_`` with ``clk`` among them at x = 59.4 um, ``rd_req_``,
``frame_`` and ``cfg_`` (stripe-outline-2, from the final DEF). It is
118.8 x 243 um, and the top places its copies from x = 62.016 um at a
130.8 um pitch, at y = 8 um. It obstructs M1 to M6.

Supply and drop
---------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. The chip feeds the M9 straps from its bumps above the block. The drop
figures hold only for bumps on a 50 um grid over the block in each rail:
``VDD`` at (25 + 50i, 25 + 50j) um and ``VSS`` half a pitch further in x and y,
each with a 16 um pad. A sparser array raises the drop, since M9 is thin.

The figures are the worst static drop of each rail, as a share of the 0.7 V
that the drop analysis applies.

==========================  ======  =================  =================  =================
level                       share   ``VDD``            ``VSS``            run
==========================  ======  =================  =================  =================
stripe, fed by the top      1.0%    0.48% (3.34 mV)    0.44% (3.08 mV)    signoff-stripe-10
top, fed at the bumps       2.0%    1.30% (9.13 mV)    1.55% (10.80 mV)   signoff-top-10
sum of the levels           3.0%    1.78% (12.47 mV)   1.99% (13.88 mV)   both
==========================  ======  =================  =================  =================

The analysis takes the bumps as ideal sources, so the chip's grid and package
have no share of the 3% per rail and their drop comes on top. Note that the
top's sign-off run draws each stripe's current at the stripe's centre line,
so part of the stripe's own drop is counted twice and the sum is high by that
much. The top's worst point lies on that line in both rails, in stripe 3 for
``VDD`` and stripe 2 for ``VSS``.

With each stripe copy loaded at its own feed points instead
(``make top-ir-drop``, run release-3), the top's own drop is 0.572%
(4.01 mV) in ``VDD`` and 0.543% (3.80 mV) in ``VSS``, and the levels add up to
1.049% and 0.984% of the 3%.

Power
-----

Power is the sign-off figure on the final netlist with extracted wires, at the
typical corner, on the activity of each level's workload run at 1 GHz. The top
counts each stripe with the power of the stripe's own run.

==========================  ==========  =========  =================
level                       mode        power      run
==========================  ==========  =========  =================
one stripe                  func        88.5 mW    signoff-stripe-10
top, four stripes included  func        386.2 mW   signoff-top-10
top's own logic and vector  func        32.3 mW    signoff-top-10,
memories                                           less four stripes
either level                shift       not run    --
==========================  ==========  =========  =================

Scan shift power was not measured. Shift runs at a tenth of the functional
clock, but every flop toggles.

Memory power
~~~~~~~~~~~~

The stripe's report puts 77.4 mW of its 88.5 mW in its 16
``fakeram_256x64`` (signoff-stripe-10). That figure is two estimates of the same
memories added together:

* The memory's Liberty model, 45.4 mW: its clock pin carries an internal
  energy of 1.345 pJ on each rising and each falling edge, with no condition
  on ``ce_in``, so each memory draws 2 x 1.345 pJ x 1 GHz = 2.69 mW whether it
  is enabled or not. The 16 memories draw 43.0 mW so, plus 2.1 mW of leakage
  (128.9 uW each) and about 0.3 mW on their data, address and enable
  pins (0.013 pJ a transition). In the workload the memories are enabled in
  60% of the cycles (``ce_in``) and written in 6% to 7% (``we_in``); the model
  charges the same for an idle cycle.
* The specification's figure for the drop analysis, 2.0 mW for each
  ``fakeram_256x64``, which the sign-off settings add to each memory
  instance on top of its Liberty power: 32.0 mW.

The top's two ``fakeram7_2048x39`` are counted the same way: 5.65 mW
from their Liberty model (the same 1.345 pJ an edge and 128.9 uW of leakage)
and 2 x 4.0 mW from the specification.
The figures of this section are from signoff-stripe-10 and signoff-top-10
(power/instances.tsv, the memories' Liberty and the activity that each run
applied). The sign-off figures are therefore an
upper bound that counts every memory twice.

The chip's power budget should take each memory once, at the
specification's figure: 2.0 mW for each ``fakeram_256x64`` and 4.0 mW for
each ``fakeram7_2048x39``, the figures that the drop limits are built on.
With the standard cells at their sign-off figures this gives:

==========================  ==================================  ==========
part                        make-up                             power
==========================  ==================================  ==========
one stripe                  11.1 mW of cells and 32.0 mW of     43.1 mW
                            memories
top's own part              18.6 mW of cells and 8.0 mW of      26.6 mW
                            memories
block                       four stripes and the top's part     199.1 mW
==========================  ==================================  ==========

If the chip team has the new release's own figure for these memories, that
figure replaces the specification's in the table. The memory models'
clock-pin energy is not a usable figure for the budget, since it does not
follow the enable.

Spare cells and revision
------------------------

Both levels carry spare cells for a change in the metal layers alone, named
``spare_cN_*`` in clusters of 22 spares and 2 input ties: 16 clusters in each
stripe and 14 at the top (Frame interpolator specification, Spare cells).
Gate inputs are tied low and outputs open, and the spare flops sit on the
``clk`` tree outside the scan chains. ``REVISION`` (0x48) reads 0x0100 in
release 1.2 and 0x0101 in release 1.3; a metal-only change raises bits 7:0
by re-tying their tie cells. Note that the top's channels between the stripes hold no cluster, so
a change whose nets start there, such as at the configuration shadow, runs
far to the nearest spare: release 1.3's change drives 110 um from a shadow
register's x1 output, and meets the slow corner's slew limit only with that
net at twice the spacing on M4 to M7, 6 ps under it (Release 1.3, under
``runs/``).

Clocks and insertion delay
--------------------------

=============  =========  ================================================
clock          period     notes
=============  =========  ================================================
``clk``        1.0 ns     core and AXI port; 10 ns in scan shift
``ring_clk``   10 ns      register ring, asynchronous to ``clk``
=============  =========  ================================================

The memory fabric and the panel timing block balance their interface flops to
the arrival at the block's port registers. The figures below are the arrival
at those registers from the block's clock pin, without derates, on the
release 1.2 layout, from its hand-off files (release-3, ``make port-arrival``,
which ``make handoff`` runs). Skew is the spread of each register's mean of
early and late arrival.

=====================================  ============  =================  ==========  =================  ==========
port registers                         clock         slow, ps           slow skew   fast, ps           fast skew
=====================================  ============  =================  ==========  =================  ==========
AXI (301 registers)                    ``clk``       403.1 to 430.6     10.5        279.5 to 300.3     10.4
pixel streams (132)                    ``clk``       380.4 to 403.8     10.6        269.2 to 286.2     8.8
frame sync (1)                         ``clk``       414.2 to 430.1     --          288.9 to 298.8     --
ring inputs (360)                      ``ring_clk``  197.1 to 212.9     8.2         142.9 to 152.9     4.3
ring outputs (10)                      ``ring_clk``  195.4 to 208.4     6.2         143.5 to 151.7     3.4
every sink, through both levels        ``clk``       380.4 to 463.8     --          269.2 to 329.1     --
every sink                             ``ring_clk``  195.4 to 214.1     --          138.5 to 152.9     --
=====================================  ============  =================  ==========  =================  ==========

The last two rows are the models' clock tree paths, which count the stripes'
own trees. Flat timing through both levels (release-3) gives the figures that
the specification's 600 ps and 100 ps are read against, without derates and
on each sink's mean of early and late arrival. The figures with the 5%
derates counted as skew stand beside them.

=======  ========================  ==========  ========================  ==========
corner   insertion, no derates     skew        insertion, with derates   skew
=======  ========================  ==========  ========================  ==========
slow     388.3 to 473.1 ps         67.0 ps     368.9 to 496.7 ps         127.8 ps
fast     273.0 to 333.3 ps         49.4 ps     259.3 to 350.0 ps         90.7 ps
=======  ========================  ==========  ========================  ==========

Both figures without derates lie within the specification's limits.

Port budgets
------------

The block was closed to these budgets in the functional mode at both corners
(signoff-top-8). Each budget counts from the mean clock arrival at the block's
registers, so the chip's balanced flops see it as a plain input or
output delay. The inputs were driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 4 fF.

=================================  ===============  ============  ================
ports                              delay outside    clock         mode
=================================  ===============  ============  ================
``axi_*``, inputs and outputs      450 ps           ``clk``       func
``pixN_*``, inputs and outputs     400 ps           ``clk``       func
``frame_sync``                     350 ps           ``clk``       func
``ring_in_*``, ``ring_out_*``      4 ns             ``ring_clk``  func and shift
every port in scan shift           5 ns             own clock     shift
``scan_*``, ``test_mode`` in func  100 ps           own clock     func
``rst_n``, ``ring_rst_n``          1 ns bound,      --            both
                                   no hold check
=================================  ===============  ============  ================

The worst port figures of the top's model against its clock pin (release-1)
show what the chip's side must meet. An input's setup and hold figure is the
time before and after the clock edge at the block's pin. A negative setup
figure means that the data may arrive after the edge.

=====================  ==================  ==================  ==================  ==================
ports                  slow, setup / hold  slow, clock to out  fast, setup / hold  fast, clock to out
=====================  ==================  ==================  ==================  ==================
AXI inputs             -44.9 / 331.1       --                  -76.1 / 253.2       --
AXI outputs            --                  542.3 to 821.7      --                  351.9 to 492.3
``pixN_ready``         -5.0 / 280.4        --                  -75.0 / 221.5       --
pixel outputs          --                  551.3 to 718.4      --                  346.9 to 429.4
``frame_sync``         -35.1 / 162.4       --                  -70.8 / 142.3       --
ring inputs            1135.5 / -251.0     --                  504.7 / -84.6       --
ring outputs           --                  767.9 to 1277.4     --                  453.0 to 740.9
=====================  ==================  ==================  ==================  ==================

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronisers inside the block. Both clocks must run during either
reset. They may be asserted in any order, alone or together. Outside the
resets ``ring_clk`` may stop; frames go on, and ring transfers wait for it.

==================  =============================================  ===========
reset               minimum length                                 at 1 GHz
                                                                   and 100 MHz
==================  =============================================  ===========
``rst_n``           64 ``clk`` cycles and 4 ``ring_clk`` cycles    64 ns
``ring_rst_n``      4 ``ring_clk`` cycles and 4 ``clk`` cycles     40 ns
==================  =============================================  ===========

* ``rst_n`` alone stops the frame, empties the stripes and returns the AXI
  port to idle. It is the AXI reset on both sides, so the fabric's read
  channels must be reset by the same signal, and no beat of a read that was
  outstanding may arrive after it. Ring registers keep their values, and an
  apply that was pending stays pending and is taken at once after the reset,
  since the shadows are then disabled. A reset in the three ``ring_clk``
  cycles after the core took an apply may keep that configuration or return
  the shadows to their defaults, so after ``rst_n`` a driver applies again
  unless ``STATUS.apply_pending`` reads 1 once the reset has ended.
* ``ring_rst_n`` alone returns the ring registers to their defaults and drops
  a packet in flight, and a pending apply if the reset comes three
  ``ring_clk`` cycles or more before the core's take. The core keeps the
  configuration it has applied. Flits at the first three ``ring_clk`` edges
  after ``ring_rst_n`` rises are ignored, so a packet starts at the fourth
  edge or later.
* From the first clock edge after a reset is asserted, and for the
  synchroniser's release after it, the domain's ports accept no transfer:
  ``axi_arvalid``, ``axi_rready``, ``pixN_valid`` and ``ring_out_valid`` are
  low, and ring flits are ignored.
* After ``rst_n`` rises the core's ports reopen no later than the fifth
  ``clk`` edge, by which ``axi_rready`` is high again. The exact cycle is not
  part of the contract.

Scan
----

The block has 19 muxed-D scan chains. Shift runs with ``scan_en`` = 1 and
``test_mode`` = 1 and both clocks at 100 MHz. Both are 0 in functional
operation. The scan flops have an inverted output only, so the data
is inverted at every flop. The last column gives the chain's polarity from
``scan_in`` to ``scan_out`` as traced in the final netlists and in the
hand-off netlists (release-9).

==========  ==================  ============  =========  ================
chain       where               clock         flops      in to out
==========  ==================  ============  =========  ================
0 to 3      stripe 0            ``clk``       3,123 to   chain 3 true,
                                              3,124      0 to 2 inverted
4 to 7      stripe 1            ``clk``       as above   as above
8 to 11     stripe 2            ``clk``       as above   as above
12 to 15    stripe 3            ``clk``       as above   as above
16          top core            ``clk``       6,823      inverted
17          top core            ``clk``       6,823      inverted
18          top ring            ``ring_clk``  761        inverted
==========  ==================  ============  =========  ================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. A load of the
longest chain takes 6,823 cycles, 68 us at 100 MHz. The synchroniser flops are
on no chain. ``make signoff`` traces the chains of both final DEFs and
simulates the shift of every chain of both final netlists, and ``make
handoff`` that of the hand-off netlists (``scripts/scan_shift.sh``), since the
tree's reordering, routed hold repair and the top's metal change all touch
the chains after placement.

Frame memory and vector fields
------------------------------

=========================  ===============================================
item                       layout
=========================  ===============================================
pixel                      one 32-bit word, component 0 in bits 9:0,
                           bits 31:30 zero
source line                consecutive words, 8 pixels per 256-bit beat
source frame               lines ``FRAME_STRIDE`` bytes apart
vector entry               one 32-bit word per 16x16 block: bits 10:0 and
                           20:11 the displacements in signed quarter
                           pixels, bits 30:21 the match error, bit 31 zero
vector row                 ``width/16`` consecutive words, rows
                           ``VEC_STRIDE`` bytes apart
frame bases and stride     multiples of 64 bytes
vector bases and stride    multiples of 512 bytes
=========================  ===============================================

With these alignments no burst crosses a 4 KB boundary. The block only reads.
The host writes the frames and fields, programs their bases over the ring and
applies them before the frame sync that should use them. A sync event that
finds the block idle takes the apply if the rising edge of ``frame_sync``
comes three ``clk`` cycles or more after the second ``ring_clk`` edge after
the one that samples the last flit of the ``CONTROL`` write. A sync closer to
the write takes it then or at the next sync event (Frame interpolator
specification, Configuration transfer). The formats are
specified in Frame interpolator specification, Data formats.

AXI read port
-------------

Every burst is INCR with 32-byte beats. ARID 0 to 7 are the tiles
(``2*stripe + frame``, frame 0 previous), 8 and 9 the forward and backward
vector fields. The fabric must return the beats of one ARID in order and may
interleave ARIDs. An error response is counted in ``AXI_ERR_COUNT``, sets
``STATUS.axi_error`` and its data is used. ``axi_rready`` may stay low for
many cycles, and the fabric must accept that without a time-out. The top
workload is measured with a read latency of 120 cycles, and the prefetch
tolerates about 265 cycles (Frame interpolator budgets, Prefetch lead and
read latency).

A tile is one or two bursts of two beats (ARLEN 1), one for each line that
the stripe asked for, and a vector row is read in bursts of up to 4 beats
(ARLEN 3). Each tile requester can have 32 tiles (64 bursts) outstanding,
and the fabric may limit this at any time with ``axi_arready``.

The top takes every R beat into a shared return store of 32 beats, with a
queue for each ARID, and forwards a beat to a stripe only against a credit
for that stripe and cache, so a beat without a credit waits in its own queue
and holds no other ARID. ``axi_rready`` goes low only while the store has no
free place. The landing buffers drain into idle cache banks without waiting
for any AXI transfer, and the vector queues never hold more than 4 beats
each, so a full store always frees a place again. At 3.0 Gpixel/s the port
reads about 0.88 beats per cycle (28 GB/s) at the 75 beats per block that
the top workload fetches in signoff-top-8.

Register ring
-------------

The block is one node of the chip's daisy-chained ring on ``ring_clk``, with
no back-pressure. A packet is six 8-bit flits (operation and hop count,
address, four data bytes). The packet format and the register map are given in
Frame interpolator specification, Configuration ring, and Frame interpolator
interface, Registers. A configuration is written to the ring registers and
then applied with ``CONTROL.apply``. The core takes it at the next frame start
(see Frame memory and vector fields for the bound), and
``STATUS.apply_pending`` stays set until it has.

Estimates
---------

The memories (``fakeram_256x64`` in the stripes and ``fakeram7_2048x39`` at
the top) have a typical Liberty view only, which sign-off uses at every corner
with a 10% derate. These figures rest on that view and are estimates:

* setup and hold slack at the slow and fast corners on paths that start or
  end at a memory, at both levels and in flat timing;
* the clock insertion and skew figures above, where the memories are sinks;
* the models' arcs, at every corner, wherever a port path passes a memory;
* power and drop, which count each memory at its fixed figure.
