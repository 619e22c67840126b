Top clock tree
==============

The top's tree uses the stripe's cells: SLVT BUFx16f and BUFx12f, SLVT clock
gates, clock wires estimated on M5. The stripes are sinks of the tree through
their timing views, which give the insertion delay inside each stripe
(max_clock_tree_path, 148 to 167 ps at the slow corner from the routed stripe),
and the tree builder balances the top's registers and the two vector memories
against the stripes' registers behind it. After the tree, the shift mode's
constraints get a scene of their own at the fast corner, and hold is repaired
there too (no shift-mode hold miss was left after the functional repair).

Arrivals on extracted wires of top-route-4, from the west ``clk`` pin, the mean
of early and late at the slow corner:

=================================  ============
sink                               arrival (ps)
=================================  ============
clock pins of stripes 0, 2 and 3   76 to 78
clock pin of stripe 1              89
vector memories                    195
top registers (5,799), mean        202.5
top registers, range               162 to 219
=================================  ============

The stripe's own registers arrive 141 ps after its clock pin on average
(extracted, slow, from 108 to 174 ps), so the stripes' registers sit at about
218 ps (229 ps in stripe 1). The top's registers come about 15 ps before them,
and the memories about 23 ps before. The trunk to the stripes' pins takes 96 ps
at most, well inside its 250 ps share, and the whole insertion delay through
both levels is about 270 ps at most, against the 600 ps cap.

Stripe 1 is clocked 13 ps after the others: the trunk from the west edge
reaches it by a longer branch. The tree builder balances on the views' largest
insertion delay, not the stripes' mean, so a few ps of the top registers'
offset comes from that choice. The top's timing reads the stripes' arcs with
their insertion delay, so both offsets are timed, and the top meets setup and
hold with them. Balancing on the mean and evening out stripe 1 are left for a
later round.
