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

A gate rewired by the scan order
--------------------------------

The first sign-off run of the top (signoff-top-1, on top-route-6) found one
register whose next state differs from the synthesised netlist and from the
RTL:

::

   FAIL  equiv  fail registers: 1 of 6564 registers' next states differ from
                the synthesised netlist: u_ring_node.read_value[22]

Input C2 of ``u_ring_node._1123_``, on that register's next-state path, came
from ``u_config_sync.status_view[22]`` in the synthesised netlist and from
``u_config_sync.staging[142]`` in the routed one. Placement repair had hung the
gate on ``scan_chain18_out_buffer``, the ring chain's output port buffer, whose
input was then the chain's last flop, status_view[22]. The scan order after the
tree moved that buffer's input to the new last flop, staging[142], and so
rewired the gate. A chain whose port buffer carries other loads now gets a
port buffer of its own, and the old one stays on the old tail; in top-route-7
the gate traces back to status_view[22] again. The stripe's chain buffers
carried no other loads, and its equivalence proof passed.

The same run found pix1_ready and ring_rst_n meeting logic with no buffer: the
repairs had taken out their port buffers. After the tree, every input that
meets anything but a buffer gets a buffer again, which later repairs keep.

Figures
-------

===============================  ===========  ===========  ===========  ===========
figure                           top-route-4  top-route-5  top-route-6  top-route-7
===============================  ===========  ===========  ===========  ===========
router markers                   27           0            0            0
global route overflow (first)    70           1            0            0
setup WNS (slow, extracted)      +54.9 ps     +63.9 ps     +67.4 ps     +65.9 ps
hold WNS (fast, extracted)       +8.6 ps      +6.1 ps      +6.4 ps      +6.9 ps
===============================  ===========  ===========  ===========  ===========

The incremental global routes after the repair at global routing still leave
12 gcells one track over, all in the north strip beside the stripes' north
corners (x near 174, 298 and 313 um); detailed routing clears them.
