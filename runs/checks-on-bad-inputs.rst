Checks on bad inputs
====================

Each of the project's layout checks was seen to fail on a bad input.
``make check-cases`` repeats the first seven and the last three and fails if any check passes;
``make check-flat-cases`` repeats the flat timing cases on the routed levels
(tests/cases/flat_timing). The flat timing figures are from the routed
levels of the previous revision.

=====================  ==============================================  ============================================
check                  bad input                                       result
=====================  ==============================================  ============================================
withdrawn macro        netlist and DEF in tests/cases/withdrawn_macro  ``fakeram_256x128 in u_macro``, exit 1
withdrawn macro        a GDS written in build/ with the macro          ``fakeram_256x128 in bank``, exit 1
floorplan              the placed stripe's DEF, one cache column R0     ``... u_bank_l0_w0_hi.u_macro is R0, not MY``
floorplan              stripe-place-4 (real run)                        ``FAIL starting utilisation 0.475``
placement, setup       stripe constraints without the pixel ports      ``There is 1 input port missing set_input_delay``
placement, names       a false path to ``no_such_register/D``           ``pin 'no_such_register/D' not found``
placement, supplies    stripe-place-4 before the fix (real run)        ``16 unconnected, such as scan_chain0_in_buffer/VDD``
flat timing, wires     stripe SPEF less one inner net                  ``4 loaded drivers without parasitics``, exit 1
flat timing, copies    parasitics for ``g_stripe[4].u_stripe``          ``no stripe g_stripe[4].u_stripe ...``, exit 1
flat timing, cap       insertion cap lowered to 400 ps                 ``clock insertion 469.7 ps over the 400 ps cap``
flat timing, inputs    a top folder with no netlist                    ``no final.v for interp_top``, exit 1
withdrawn macro        a LEF that defines the macro                    ``fakeram_256x128 in a MACRO of the LEF``
liberty model          a small block's model with an ideal clock       six misses of 32 to 44 ps, exit 1
liberty model          the same block's own model (good input)         ``PASS liberty check``, all within 0.1 ps
=====================  ==============================================  ============================================

The supply check found a real fault: the buffers that the scan stitching puts
at the chains' ports were created after the power grid and never joined to
VDD and VSS. The stitching script now ends with ``global_connect``.

Not shown failing on a bad input: the placement check of illegal macros, which
has passed on every run; it reads the same database as the others.
