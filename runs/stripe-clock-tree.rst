Stripe clock tree
=================

The stock tree of stripe-cts-1 reached 344 to 367 ps of insertion delay against
the stripe's 300 ps share, and its hold repair took 7,373 buffers, 4,943 of them
on scan inputs. We ran the tree step alone on one placement (stripe-cts-3a to
3f, before timing repair), read the latency and the hold slack of every end at
the fast corner, and then built the flow's tree from what they showed.

Latency
-------

Each of the 295 clock gates stands in a branch, and the tree has eight levels
above 11,581 sinks, so the delay of every cell on the way counts in full. The
platform's clock wire resistance (51 ohm/um) is set to that of M5 (19 ohm/um)
in all trials.

========  ===========================================  ===================
trial     tree cells and clock gates                   tree latency (ps)
========  ===========================================  ===================
3a        RVT BUFx12f and BUFx8, RVT gates             349.5 to 379.0
3c        LVT BUFx12f and BUFx8, LVT gates             263.3 to 291.2
3b        SLVT BUFx12f and BUFx8, SLVT gates           220.7 to 242.3
3d        SLVT BUFx16f and BUFx12f, clusters of 40     214.0 to 240.9
========  ===========================================  ===================

The threshold of the tree's cells decides it; the wire setting alone had moved
little in stripe-cts-2. The flow takes trial 3d. Its 295 gates and about 620
buffers are some 3% of the cells, well inside the SLVT share. On the routed
stripe (stripe-route-3) the extracted latency at the slow corner is 105.5 to
161.7 ps with derates, and the tree builder's own estimate is 213.6 to 244.8 ps.

Memories
--------

Trial 3d took the memories' clock pins off the tree and hung each on the
nearest leaf that no clock gate drives. Those leaves lie up to 74 um from the
pins, the memories were clocked about 130 ps after the registers at the fast
corner, and 702 memory pins fell under 10 ps of hold slack (the memories need
50 ps of hold). Left on the tree (trial 3e), the memories were balanced with
the registers and only 4 of their pins fell under 10 ps. The flow leaves them
on the tree.

Scan inputs
-----------

The chains were stitched by location after global placement, so neighbours in
a chain lay on different leaves of the tree, and mostly behind different clock
gates. In trial 3e, 8,650 of 11,577 neighbour pairs were on different leaf
nets. All 1,073 scan inputs under 10 ps of hold slack were among those pairs;
pairs on one leaf net had none.

After the tree, the flow now orders each chain by leaf net: the flops of a leaf
stay together, and the leaves follow the chain's strip south and back north.
The chains keep their flops and their ports. With that order (trial 3f), 55
scan inputs fell under 10 ps.

=========================  ==============  ================
figure                     stripe-cts-1    stripe-route-3
=========================  ==============  ================
tree latency (slow)        344 to 367 ps   213.6 to 244.8 ps
hold buffers after tree    7,373           810
hold margin                15 ps           10 ps
=========================  ==============  ================

The hold margin of 10 ps keeps the 4 to 6 ps by which flat timing reads hold
inside a block worse than the block alone, and a few ps for extraction. The
routed hold repair is described in the routing record.
