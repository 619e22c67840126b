Stripe timing at placement
==========================

Timing at placement is read at the slow corner with scan flops, the RTL's clock
gates, 5% derates (10% on the memories) and 30 ps of setup uncertainty, with
ideal clocks. The stock flow repairs setup only after the clock tree, so the
first placements showed the netlist's own misses:

==============  ========  ========  =====================================
run             WNS (ps)  TNS (ps)  repair at placement
==============  ========  ========  =====================================
stripe-place-2  -58.2     -601.7    none (repair of slews and loads only)
stripe-place-3  +29.5     0.0       setup repair after detailed placement
stripe-place-5  +16.6     0.0       the same, on RTL 5a47aea
==============  ========  ========  =====================================

The paths that fail before the setup repair, on RTL 5a47aea (-38.1 ps, three
endpoints):

* ``u_classifier.e8_occluded`` (occlusion_classifier, stage E7): the match error
  is compared with ``cfg_err_thresh`` straight from the port, which has already
  spent 500 ps outside the stripe. Registering the ``cfg_*`` inputs at the stripe
  (they hold for a whole frame) removes the port from this path.

  ::

     cfg_err_thresh[0] (in)  500.0
     ... 4 buffers to the centre column, 13 gates of the compare ...
     u_classifier.e8_occluded/D  1004.0  slack -38.1

* ``g_frame[1].u_filter.sample[29]`` (bilinear_filter, stage E6, vertical step):
  ``h0*(16-fy) + h1*fy + 128`` in one cycle, -21.2 ps.

On RTL fc84bfb the same two units led, together with the address generator's
``m1_x_low``/``m1_x_high`` (stage E1 sample positions, -29.8 ps) and the
sequencer's ``block_y`` (-28.0 ps).

We added setup repair after detailed placement in the flow (placement now ends
with it), which closes all of them with logic rebuilt on 190 cones and 1,583
buffers. The RTL changes above would leave the repair less to do.
