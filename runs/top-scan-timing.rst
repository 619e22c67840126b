Top timing at placement and the scan paths
==========================================

The first placement of the top (top-place-1) missed by 426 ps, with 241 ns of
total negative slack. Every failing path was a scan path or crossed the
configuration clocks through a scan pin:

::

   g_stripe[3].u_stripe/scan_en (interp_stripe)   554.66   980.90  -426.23 (VIOLATED)
   scan_out[15] (output)                          470.00   765.23  -295.23 (VIOLATED)
   g_stripe[3].u_stripe/scan_in[1] (interp_stripe) 908.46 1174.92  -266.45 (VIOLATED)
   u_config_sync.status_view[37]$_DFF_P_/SE       945.48   996.05   -50.57 (VIOLATED)

Scan enable and the stripes' chains cross the whole 574 um die from the west
edge, and at 1 GHz with a 500 ps port budget they cannot be met. They carry
data only in shift, which runs at 100 MHz. The clock-to-clock bound on the
configuration crossings also caught scan enable on its way to the ring
domain's scan pins.

We changed the top's functional constraints:

* ``scan_en`` and ``test_mode`` are held at 0 by case analysis, as the
  interface specifies for functional operation. Shift mode holds both at 1.
* The scan data ports keep most of the period in functional mode (100 ps
  outside), and every core port has half of the 10 ns period in shift.
* The ring-to-core and core-to-ring bounds now end at the synchronisers' first
  stages and at the shadow and status view registers only.

===========  ========  ===========  =========
run          WNS (ps)  TNS (ps)     hold (ps)
===========  ========  ===========  =========
top-place-1  -426.2    -241,567.2   -0.1
top-place-2  +69.3     0.0          +0.7
top-place-4  +12.1     0.0          +6.6
===========  ========  ===========  =========

The worst path of top-place-4 is ``scan_out[14]``, from stripe 3's last chain
flop to the west edge. Before the top's own setup repair, these functional
paths fail and are closed by it; they are worth fixing in the RTL:

* ``axi_rready`` (read_return), a combinational output behind the credit check,
  -285.6 ps against its 450 ps budget.
* ``pix3_valid`` and the other streams (top), which pass an AND with the core
  reset after the pixel buffer's register, -203.2 ps.
* ``overrun_count`` (frame_sequencer) and ``axi_error_count`` (read_return),
  32-bit saturating counters, -85.0 ps.
* ``rst_n`` to the core reset synchroniser, -183.8 ps against its 1 ns bound
  before buffering across the west column.

Shift-mode hold is not repaired by the top's flow, which reads the functional
constraints only; it is left to the clock tree stage, not yet run.
