Stripe clock tree trial
=======================

The layout so far ends at placement, but the clock budget is a known risk, so
we ran the flow's clock tree step once on stripe-place-5 with the stock settings, and the constraints read again after the tree so that
the port budgets count from the mean arrival.

::

   [INFO CTS-0010]  Clock net "clk" has 11560 sinks.
   [INFO CTS-0018]     Created 872 clock buffers.
   [INFO CTS-0901]  Latency 344.0 - 367.3 ps, skew 23.4 ps, largest slew at a register 46.1 ps, wire 27390 um
   [INFO RSZ-0032] Inserted 7373 hold buffers.

=======================  ===============  =============
figure                   stripe-cts-1     budget
=======================  ===============  =============
insertion delay (slow)   344 to 367 ps    300 ps
skew                     23.4 ps          within 100 ps
setup WNS, TNS           +7.6 ps, 0       --
hold WNS (fast)          +14.6 ps         --
hold buffers             7,373            --
=======================  ===============  =============

The stripe's tree is about 60 ps over its 300 ps share of the 600 ps cap. The
budget leaves 50 ps of margin and gives the top's trunk 250 ps, so the cap holds only if
the trunk comes in under 200 ps or the stripe's tree shrinks. A second try
with the clock wires estimated on M5 and only BUFx12f and BUFx8 in the tree gave
331.8 to 373.6 ps (skew 41.8 ps), little change; the tree has ten levels above 11,560 sinks, clocked through the
RTL's 295 clock gates. Fewer, larger gate groups or a hand-built trunk to the four
cache quadrants are the next things to try.

The hold repair is large. Of the 7,373 hold buffers, 4,943 drive a scan flop's
scan input directly and 1,938 drive another hold buffer, so most of them pad
the chains' flop-to-flop paths, which carry no logic; a few hundred feed the
memories' data and address pins. At about 0.06 um2 each they add some 440 um2,
6% of the standard-cell area. Stitching with a short delay cell between flops
that stand side by side, or ordering each chain so that neighbours are not
clocked by the same leaf buffer, would cut this.

Not run: routing, extraction and sign-off timing after the tree.
