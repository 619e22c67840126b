Frame interpolator interface
============================

This document lists every port of both levels and every register of the
configuration ring, with the outcome wherever requests can meet on one
address or resource. The behaviour behind them is given in the Frame
interpolator specification.

All ports except ``ring_*`` and ``ring_rst_n`` are synchronous to ``clk``.
A valid/ready handshake completes in a cycle in which both are high; valid,
once raised, is held with its data until the handshake.

Top level (interp_top)
----------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==============================================
port                dir  width  description
==================  ===  =====  ==============================================
``clk``             in   1      core clock, 1.0 GHz
``rst_n``           in   1      core and AXI reset, active low, asynchronous
                                assertion
``ring_clk``        in   1      ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in   1      ring reset, active low, asynchronous assertion
``test_mode``       in   1      test mode; 0 in functional operation
``scan_en``         in   1      scan shift enable; 0 in functional operation
``scan_in``         in   19     scan chain inputs
``scan_out``        out  19     scan chain outputs
``frame_sync``      in   1      frame sync; a rising edge is an event
==================  ===  =====  ==============================================

AXI4 read port
~~~~~~~~~~~~~~

==================  ===  =====  ============================================
port                dir  width  description
==================  ===  =====  ============================================
``axi_arvalid``     out  1
``axi_arready``     in   1
``axi_araddr``      out  32     byte address
``axi_arid``        out  4      requester, 0 to 9
``axi_arlen``       out  8      beats minus one: 1 for a tile line, at
                                most 3 for a vector row
``axi_arsize``      out  3      always 5 (32 bytes)
``axi_arburst``     out  2      always 1 (INCR)
``axi_rvalid``      in   1
``axi_rready``      out  1
``axi_rid``         in   4
``axi_rdata``       in   256
``axi_rresp``       in   2      2 and 3 are counted as errors
``axi_rlast``       in   1
==================  ===  =====  ============================================

Pixel streams
~~~~~~~~~~~~~

One stream for each stripe, ``N`` = 0 to 3 from west to east.

==================  ===  =====  ============================================
port                dir  width  description
==================  ===  =====  ============================================
``pixN_valid``      out  1
``pixN_ready``      in   1
``pixN_data``       out  30     pixel, component 0 in bits 9:0
==================  ===  =====  ============================================

Configuration ring
~~~~~~~~~~~~~~~~~~

==================  ===  =====  ============================================
port                dir  width  description
==================  ===  =====  ============================================
``ring_in_valid``   in   1      flit present
``ring_in_data``    in   8      flit
``ring_out_valid``  out  1      flit present, one ``ring_clk`` cycle later
``ring_out_data``   out  8      flit
==================  ===  =====  ============================================

The ring has no back-pressure: a node takes one flit in every cycle that
``ring_in_valid`` is high.

Registers
~~~~~~~~~

Addresses are byte addresses on the ring. ``rw`` registers are ring
registers and take effect in the core at the frame start after an apply.
``ro`` registers show the last status snapshot from the core, except
``STATUS.apply_pending``, which is the ring domain's own, and ``REVISION``,
which is a constant of the layout.

=======  ==================  ====  ========  ====================================
address  name                kind  default   fields
=======  ==================  ====  ========  ====================================
0x00     ``CONTROL``         rw    0         bit 0 ``enable``; bit 1 ``apply``
                                             (write 1 to apply, reads 0); bit 2
                                             ``restart`` (the phase index
                                             returns to 0 and
                                             ``STATUS.axi_error`` clears when
                                             this apply is taken)
0x04     ``STATUS``          ro    0         bit 0 ``apply_pending``; bit 1
                                             ``busy``; bit 2 ``axi_error``
                                             (sticky, cleared by ``rst_n`` and
                                             by a taken restart)
0x08     ``PREV_BASE``       rw    0         previous frame base, bits 5:0 zero
0x0C     ``CUR_BASE``        rw    0         current frame base, bits 5:0 zero
0x10     ``FWD_BASE``        rw    0         forward field base, bits 8:0 zero
0x14     ``BWD_BASE``        rw    0         backward field base, bits 8:0 zero
0x18     ``FRAME_STRIDE``    rw    0x7800    bytes per source line, bits 5:0
                                             zero
0x1C     ``VEC_STRIDE``      rw    0x800     bytes per vector row, bits 8:0 zero
0x20     ``FRAME_SIZE``      rw    see       bits 12:0 width (7680), bits 28:16
                                             height (4320)
0x24     ``PHASE_SEQ0``      rw    0x80      phases 0 to 3, phase ``i`` in bits
                                             ``8i+7:8i``
0x28     ``PHASE_SEQ1``      rw    0         phases 4 to 7
0x2C     ``SEQ_LEN``         rw    1         bits 3:0, 1 to 8 (0 is taken as 1,
                                             above 8 as 8), and reads back as
                                             written
0x30     ``THRESH``          rw    see       bits 11:0 ``err_thresh`` (64),
                                             bits 28:16 ``cons_thresh`` (16)
0x34     ``FG_DIST``         rw    8         bits 11:0, quarter pixels
0x38     ``OVERRUN_COUNT``   ro    0         sync events ignored while busy
0x3C     ``AXI_ERR_COUNT``   ro    0         error responses
0x40     ``EXCLUDED_COUNT``  ro    0         candidates excluded in the last
                                             frame, four stripes together
0x44     ``FRAME_COUNT``     ro    0         frames started
0x48     ``REVISION``        ro    0x0101    bits 15:8 base revision (1), bits
                                             7:0 metal revision (1)
=======  ==================  ====  ========  ====================================

Bits that no field names are ignored on write and read as 0. The counters
``OVERRUN_COUNT``, ``AXI_ERR_COUNT`` and ``FRAME_COUNT`` are 32 bits and
saturate at their all-ones value. ``EXCLUDED_COUNT`` is the sum of the four
stripes' 16-bit saturating counts. All four clear on ``rst_n``.

``REVISION`` tells one layout of the block from another. The base revision
changes with a new set of base layers and the metal revision with a change
made in the metal layers alone, so software can tell which rules of this
document a part follows. Each bit comes from a tie cell of its own, which a
metal-only change can re-tie.

From release 1.3 the core clears ``STATUS.axi_error`` in the cycle after it
takes a configuration with ``restart`` set, whether that configuration
enables the block or not. ``AXI_ERR_COUNT`` is not cleared. The clear shows in
``STATUS`` with the first status snapshot after the take, which can come after
``apply_pending`` has fallen. A ``STATUS`` read whose address flit arrives 7
``ring_clk`` cycles or more after the edge at which ``apply_pending`` falls
shows it, so the read after the first one that shows ``apply_pending`` at 0
does, even back to back.

Stripe partition (interp_stripe)
--------------------------------

Every input of the stripe is driven from a register of the top and every
output feeds one, so each port has half the period on each side.

===================  ===  =====  ============================================
port                 dir  width  description
===================  ===  =====  ============================================
``clk``              in   1      core clock
``rst_n``            in   1      synchronous reset, active low
``test_mode``        in   1
``scan_en``          in   1
``scan_in``          in   4
``scan_out``         out  4
``frame_start``      in   1      one-cycle pulse, fields below valid with it
``frame_phase``      in   8      ``a``
``frame_width``      in   13     frame width in pixels
``frame_height``     in   13     frame height in pixels
``frame_x0``         in   13     the stripe's first column
``frame_cols``       in   7      blocks per row in this stripe, 1 to 120
``frame_rows``       in   9      block rows, 1 to 270
``frame_busy``       out  1      frame in progress
``cfg_err_thresh``   in   12
``cfg_cons_thresh``  in   13
``cfg_fg_dist``      in   12
``cfg_excluded``     out  16     exclusions this frame, saturating
``rd_req_valid``     out  1      tile request
``rd_req_ready``     in   1
``rd_req_frame``     out  1      0 previous, 1 current
``rd_req_col``       out  9      tile column, ``x >> 4``
``rd_req_pair``      out  12     line pair, ``y >> 1``
``rd_req_lines``     out  2      lines of the pair to read: bit 0 line
                                 ``2*pair``, bit 1 line ``2*pair+1``;
                                 never 0
``rd_ret_valid``     in   1      a beat for this stripe; no ready, sent
                                 against credit
``rd_ret_frame``     in   1      cache of the beat
``rd_ret_data``      in   256    beat, shared by the four stripes
``rd_ret_credit``    out  2      one pulse per beat of a tile (2 or 4), in
                                 consecutive cycles once its last word is
                                 written, a tile at a time; bit = cache
``vec_valid``        in   1
``vec_ready``        out  1
``vec_fwd``          in   31     forward entry of one neighbour
``vec_bwd``          in   31     backward entry of the same neighbour
``pix_valid``        out  1
``pix_ready``        in   1
``pix_data``         out  30
===================  ===  =====  ============================================

``cfg_*`` inputs are held constant by the top for the whole frame.

Shared resources and their outcome
----------------------------------

============================  ================================================
where requests meet           outcome
============================  ================================================
a cache's banks               a first fetch (both caches) or one refetch
                              (one cache) owns the read in each cycle; half
                              fills take only the banks of the word parity
                              that the read leaves idle; a cycle's read and
                              a fill never touch one bank
refetch against first fetch   the sequencer leaves the colliding issue slot
                              empty, so they never meet
landing buffer                beats enter in return order; the oldest
                              waiting word whose parity is idle is written
                              first
region tags                   a key matching a tag shares the region; keys
                              of one block are taken in the stated order
AXI arbiter                   round robin over requesters with a request,
                              starting after the last served; a tile's two
                              bursts go back to back, line ``2*pair`` first
return store                  one beat enters and one leaves per cycle; the
                              beat that leaves is the head of a queue whose
                              destination has a credit, round robin after
                              the last queue served; beats of one ARID leave
                              in arrival order, and a beat without credit
                              holds no other
return store places           ``axi_rready`` is high only while a place is
                              free for every beat that may still arrive;
                              each vector queue holds at most 4 beats,
                              reserved by its requester before the burst
vector row buffer macro       write of a returned beat first, then the four
                              feeds in round robin
ring registers                a ring write and an apply copy never meet,
                              since both are in the ring domain and the copy
                              happens in the cycle after the ``CONTROL``
                              write completes
frame sync and busy           a sync event while busy is counted and
                              ignored, and the phase index still advances
restart clear and error       an error response that reaches
                              ``STATUS.axi_error`` in the cycle of a
                              restart's clear sets it again
============================  ================================================
