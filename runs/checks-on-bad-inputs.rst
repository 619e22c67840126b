Checks on bad inputs
====================

Each of the project's layout checks was seen to fail on a bad input.
``make check-cases`` repeats all of them and fails if any check passes.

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
=====================  ==============================================  ============================================

The supply check found a real fault: the buffers that the scan stitching puts
at the chains' ports were created after the power grid and never joined to
VDD and VSS. The stitching script now ends with ``global_connect``.

Not shown failing on a bad input: the placement check of illegal macros, which
has passed on every run; it reads the same database as the others.
