Top routing
===========

The top is placed, clocked and routed against the routed stripe's views, on M2
to M7 for signals and M8 and M9 for supply straps, with the same tree cells, scan
order and routed hold repair as the stripe. Its GDS takes in the stripe's GDS.

Scan port buffer
----------------

top-route-1 stopped in the tree step: timing repair at placement had taken out
``scan_chain17_out_buffer``, which the scan order looked for to find the chain's
end. The scan order now finds each chain from its input port and gives a chain
its output port buffer back where repair took it out.

Pins of the stripe
------------------

With the stripe's abstract written as before, with every busy layer closed over
the whole block, global routing of top-route-2 found no access to any of the
stripe's 1,908 pins:

::

   [ERROR DRT-0073] No access point for g_stripe\[3\].u_stripe/frame_busy (interp_stripe).
   1908 pins have none ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The placed stripe had no wires on M4 and M5 next to its pins, so its abstract
had left them open. The routed stripe's own wires run up to each pin. Keeping
the block's shapes within 2 um of its edge left 24 pins shut in (top-route-3),
where the abstract had merged neighbouring wires into one M5 obstruction along
the north edge:

::

   PIN cfg_excluded[12]   LAYER M5 ; RECT 94.944 239.916 94.968 240 ;
   OBS                    LAYER M5 ; RECT 82.656 239.939 96.408 240.0 ;

The abstract now keeps the stripe's shapes as drawn, unmerged, within 0.5 um of
its edge and closes the rest. Every pin is reached, and the top's wires no
longer run along the stripes' edges inside them, which the 2 um band had
allowed and where global routing had overflowed.

Supply straps
-------------

top-route-4 routed with 27 router markers. 26 were between the VDD and VSS
straps on M8 and M9, which stood 0.4 um apart; the technology wants 1 um
between wires a micron wide or more over a run of 1.8 um. The straps now stand
1 um apart. The last marker was the clock pin at y = 268 um, 4 nm off the M4
tracks, as in the stripe; it now sits on the nearest track.

Figures
-------

===============================  ===========  ===========  ===========
figure                           top-route-4  top-route-5  top-route-6
===============================  ===========  ===========  ===========
router markers                   27           0            0
global route overflow (first)    70           1            0
setup WNS (slow, extracted)      +54.9 ps     +63.9 ps     +67.4 ps
hold WNS (fast, extracted)       +8.6 ps      +6.1 ps      +6.4 ps
===============================  ===========  ===========  ===========

The incremental global routes after the repair at global routing still leave
12 gcells one track over, all in the north strip beside the stripes' north
corners (x near 174, 298 and 313 um); detailed routing clears them.
