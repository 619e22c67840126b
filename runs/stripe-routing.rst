Stripe routing
==============

The stripe is routed on M2 to M6, with the clock tree of the clock tree record,
a hold repair on global routes, and a last hold repair on extracted wires.

Router marker at the clock pin
------------------------------

The first routed stripe (stripe-route-1) ended with one marker that the router
could not clear in 16 rounds:

::

   violation type: RightWayOnGridOnly
       srcs: net:clk
       bbox = (56.5880, 239.8930) - (56.6120, 240.0960) on Layer M5

The clock pin was placed at the exact centre of the north edge, x = 56.6 um,
which is 4 nm off the M5 tracks (0.012 um plus a multiple of 0.048 um). The pin
now stands on the nearest track, and stripe-route-2 and stripe-route-3 routed
with no marker.

Hold after extraction
---------------------

The repairs after the tree and at global routing go by estimated wires, and
left at least 10 ps of hold slack. Extraction of the routed stripe read it much
worse (stripe-route-1, fast corner):

::

   Startpoint: rd_ret_data[134] (input port clocked by clk)
   Endpoint: g_frame[0].g_prev.u_cache_prev.g_landing[1].beat[126]$_DFF_P_
     75.8   75.8   clock network delay (propagated)
     10.1   86.4 v input384/Y (BUFx3_ASAP7_75t_SL)
     91.6   91.6   clock network delay (propagated)
             -15.9   slack (VIOLATED)

The extracted tree spreads further than the estimated one (56 ps of skew at the
slow corner, against 23 to 31 ps in the tree builder's estimate), so inputs
timed from the mean arrival, and neighbours on leaves far apart, lose hold.
2,383 ends were under 6 ps.

A routed stage now repairs hold on extracted wires: it lists the ends under
6 ps, puts enough hold buffers before each of them to reach that margin at
about 10 ps each, places them, routes the changed nets and extracts again, for
up to three rounds. 6 ps is the flat-timing margin.

==============  ================  ================  ================
run             hold before (ps)  hold after (ps)   buffers
==============  ================  ================  ================
stripe-eco-1    -15.2             -0.4              2,793 (1 round)
stripe-route-2  -15.0             +5.9              1,512 (3 rounds)
stripe-route-3  -19.2             +6.0              2,560 (3 rounds)
==============  ================  ================  ================

Setup did not move in any round (+62.8 ps on stripe-route-3). The repair adds
about 150 um2 and brings utilisation to 71.2%.

Routing figures
---------------

===========================  ==============
figure                       stripe-route-3
===========================  ==============
global route usage           29.0%
global route overflow        1 track (M5)
router markers               0
wire length (global)         486,211 um
setup WNS (slow, extracted)  +62.8 ps
hold WNS (fast, extracted)   +6.0 ps
===========================  ==============

The one track of overflow is on M5 at (30.2, 79.2) um, in the channel of the
previous-frame cache at the pin edge of its inner column, where 21 nets of the
cache ask for 20 tracks. Detailed routing cleared it.
