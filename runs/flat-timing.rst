Flat timing and the clock through both levels
==============================================

``make flat-timing`` times the top with its four stripes as netlists, with
the top's extracted wires and each stripe copy's own read by path, one corner
to a session, and measures the clock from the top's ``clk`` pin to every flop
and macro of both levels. Each level's tree is also measured alone.

First run (flat-1)
------------------

On the routed levels of the previous revision (stripe-route-4, top-route-7)
the functional mode missed setup badly, although both levels had passed their
own sign-off timing::

   FAIL flat timing, func at the slow corner
     max     -187.9 ps  u_config_sync.shadow[33] -> g_stripe[0].u_stripe/err_thresh[8]
     max      -97.0 ps  u_read_return.return_data[19] -> g_stripe[3].u_stripe landing beat
   FAIL clock skew 110.5 ps over the 100 ps limit

The stripes' flops were clocked about 65 ps after the top's. The stripe's
timing views gave its tree 157 to 176 ps of insertion, against 253 ps with
wires, and the top's tree had been balanced to the views. The cause was in
the flow: the router's extraction reaches its timer only through a SPEF, so
the stage reports, the routed hold repair and the views had timed every net
without wires. The worst path also had an ``HB1xp67`` driving 19 fF of the
stripe's own input wire, which the views had not shown.

Fix
---

Each extraction is now written as a SPEF and read back before timing
(``flow/common/parasitics.tcl``), and both levels were routed again
(stripe-route-6, then top-route-10 with its denser M7 straps).

===============================  ==============  ==============
figure                           flat-1          flat-2
===============================  ==============  ==============
layout                           top-route-7     top-route-10
setup WNS, func, SS              -187.9 ps       +18.2 ps
setup TNS, func, SS              -9101 ps        0
setup WNS, shift, SS             +188.8 ps       +328.1 ps
hold WNS, FF, both modes         +7.4 ps         +10.7 ps
insertion, SS, flat              304 to 470 ps   352 to 452 ps
skew, SS, flat                   110.5 ps        43.6 ps
insertion, FF, flat              213 to 326 ps   248 to 320 ps
stripe tree alone, SS            187 to 253 ps   177 to 240 ps
top's own flops, SS, max         396 ps          442 ps
===============================  ==============  ==============

Skew is taken on each sink's mean of early and late arrival; the spread with
the 5% derates counted as skew was 100.2 ps at SS in flat-2, which the
script reports and does not judge. The worst setup paths of flat-2 are
inside the stripes (``u_blend`` at +18.2 ps); the worst hold paths are scan
shifts into the prefetcher at +10.7 ps at FF.

The final layouts (top-route-11, with the denser M8 and M9 straps, and
stripe-route-6) gave flat-3: setup +18.2 ps (func, SS), hold +11.0 ps (FF),
insertion 330 to 444 ps and skew 56.8 ps at SS (114.1 ps with the derates),
227 to 310 ps at FF; each level alone, the stripe's tree 177 to 240 ps with
28.4 ps of skew and the top's trunk 161 to 210 ps to the stripe pins.

Labelled figures (flat-5)
-------------------------

The insertion and skew limits are read at the slow corner without derates,
so the script now takes each sink's arrival twice: with the constraints' 5%
derates, and again with every derate removed. The limits are judged on the
second set, and the spread from the earliest derated arrival to the latest
is reported beside it. On the same layouts as flat-4 (top-route-11 with
stripe-route-6):

=================================  ================  =================
figure, func at SS                 without derates   with 5% derates
=================================  ================  =================
insertion, both levels             348 to 423 ps     330 to 444 ps
skew (sink means) and spread       56.7 ps           114.1 ps
stripe tree alone                  186 to 228 ps     177 to 240 ps
top's trunk to the stripe pins     170 to 200 ps     up to 210 ps
trunk plus stripe tree, latest     428 ps            449 ps
=================================  ================  =================

Without derates a few sinks still differ by up to 17 ps between early and
late arrival (the timer's minimum and maximum slews), so skew stays on each
sink's mean. The run still fails on a lowered cap, now against the
underated figure::

   FAIL clock insertion 423.2 ps over the 400 ps cap in func

Flat timing runs on the memories' typical-only Liberty with the stripe's
10% derate, so paths through them are estimates.
