Hand-off views of the signed-off layouts
========================================

Run handoff-1 built the hand-off files with ``make handoff`` from the routed
layouts of RTL a97e712, the same layouts as signoff-stripe-6 and
signoff-top-6, and checked both levels' Liberty models against them. The
whole of it took 94 s, of which the top's views took 25 s and the model check
of both levels at three corners 24 s.

Every port of both models repeats its layout's figure within 1 ps at every
corner, against the tolerance of 5 ps or 2%.

=======  ======  ==========  ==============  ===============================
level    corner  port bits   worst miss ps   clock pin insertion, layout and
                                             model, ps
=======  ======  ==========  ==============  ===============================
stripe   slow    498         0.6             175.6 to 216.2, equal
stripe   fast    498         0.2             119.5 to 150.4, equal
stripe   typ     498         0.3             139.1 to 172.3, equal
top      slow    463         0.9             339.7 to 413.9, equal
top      fast    463         0.6             235.4 to 290.9, equal
top      typ     463         0.8             271.3 to 330.4, equal
=======  ======  ==========  ==============  ===============================

The first comparison showed the outputs' clock-to-output some 5% apart
(axi_arvalid 647.7 ps in the model against 679.5 ps in the layout, and the
earliest 537.7 against 510.9). The models leave the on-chip derates out of
their delay arcs and clock tree paths but hold them in their setup and hold
arcs, which matched exactly. The check now applies the level's design-wide
derates to the model as the chip will, and reads the layout's insertion
without derates. The clock pins' insertion then matched too, once the
stripes' own trees were counted through their models.

Two traps that the sign-off notes name did not show with this router's timer:
a model written from constraints with ``set_driving_cell``, and a fast model
written with both corners loaded, were both equal to the clean ones on the
small test block. The check's bad input is therefore a model written with an
ideal clock, which misses by 32 to 44 ps on every figure.

Not checked: the models' arcs on the scan and reset ports, and the shift
mode, which the chip does not time against the models. The timer warns that
the models leave out the exceptions that end inside the block (the crossings'
bounds); no interface port path reaches them.

The read path revision: handoff-2 and handoff-3
-----------------------------------------------

Run handoff-2 built the hand-off files from the layouts of the read path
revision (stripe-route-7, top-route-12), the layouts of signoff-stripe-7 and
signoff-top-7. Run handoff-3 then ran ``make handoff`` with six threads in a
clean checkout of commit 7a8f044 with an empty build folder. It built both
levels from the RTL and wrote every hand-off file in 19 minutes. Its final
DEFs of both levels and its Liberty models are the same files, byte for byte,
as those of the layouts that were signed off, and its GDS differ only in the
date of their header. Both runs' model checks pass with the same figures.

=======  ======  ==========  ==============  ===============================
level    corner  port bits   worst miss ps   ``clk`` pin insertion, layout
                                             and model, ps
=======  ======  ==========  ==============  ===============================
stripe   slow    500         0.6             192.3 to 231.8, equal
stripe   fast    500         0.4             132.5 to 163.8, equal
stripe   typ     500         0.5             153.6 to 186.4, equal
top      slow    463         1.4             358.6 to 442.1, equal
top      fast    463         0.9             254.4 to 317.3, equal
top      typ     463         1.0             289.5 to 359.0, equal
=======  ======  ==========  ==============  ===============================

The withdrawn memory check was clean on every netlist, LEF and GDS of both
runs.
