Release 1.3: the restart clear in metal alone
=============================================

Release 1.3 changes one rule of the specification: ``STATUS.axi_error``,
sticky until ``rst_n``, is also cleared in the cycle after a configuration
with ``CONTROL.restart`` set is taken (``took`` with the shadow's
``restart``), whether the block is enabled or not, and an error response in
that cycle sets it again. ``AXI_ERR_COUNT`` is unchanged, and ``REVISION``
reads 0x0101. The change was made on release 1.2's routed top in metal
alone; base layers, placement, pins and outline are release 1.2's.

The bench first
---------------

The top bench's ``restartclear`` run was written from the rule before the
RTL changed. It reads ``STATUS`` over the ring 7 ring cycles after the edge
at which ``apply_pending`` falls, the bound that the interface now states
(Frame interpolator interface, Registers), and covers a restart taken while
enabled, an error in a later frame with ``restart`` still in the shadow, a
restart taken while disabled and one without enable at each of the six
points of the status transfer, the usual recovery (disable, reprogram,
enable with restart), and an error response in the cycle of the clear and
one cycle before it. The bench has at most the twelve runs that sign-off
allows, so the two ``transfer`` runs became one run of both halves.

On release 1.2's RTL with the new bench (commit c91e33c, run
bench-restartclear-1) the run fails, which is the change's reason::

   FAIL  bench        15 of 16 items passed, 527 s
   ERROR 3099.3 ns: restart taken while enabled: STATUS.axi_error 1 7 ring cycles after apply_pending fell, expected 0
   ERROR 7619.3 ns: restart taken while disabled, residue 0: STATUS.axi_error 1 7 ring cycles after apply_pending fell, expected 0
   ERROR 10529.3 ns: enable with restart taken while disabled: STATUS.axi_error 1 7 ring cycles after apply_pending fell, expected 0
   ERROR 14279.3 ns: error response -1 cycles from the take's edge: STATUS.axi_error 1 7 ring cycles after apply_pending fell, expected 0
   run restartclear: 17 errors, 15799 cycles, 1753 AXI beats (106 with an error response)

The RTL change (863b6eb) brings ``took && shadow.restart``, the term that
already returned the phase index to 0, out of ``frame_sequencer`` into
``read_return``, where the flag's next state becomes
``error_now || (axi_error && !error_clear)``. No register is added. With it
the top's function checks passed (function-restartclear-1): bench 16 of 16
items, coverage 99.2% of lines and 98.8% of branches, mutants 26 of 30 and 16
of 20; none of the drawn mutants fell in the changed lines, and three written
by hand there (clear over error, ``took`` alone, ``restart`` alone) were
caught. The four-state run passed.

Metal-only stage
----------------

``make base`` exports commit 3f8f0a8 whole (RTL, constraints, flow and
tools), builds it in its own folder and compares both final DEFs with
``flow/metal/base.sha256``; ``make metal-top`` then works on a copy of the
base's routed top (``flow/interp_top/metal_change.tcl``):

* The error register's next state comes from an ``OA21x2``
  (``u_read_return._23479_``) whose ``A2`` input carries the register's own
  value through an inverter.
* ``A2`` now takes ``AND2(held, OR2(took_n, restart_n))``, where ``took_n``
  and ``restart_n`` are the QN outputs of ``u_frame_sequencer.took`` and
  ``u_config_sync.shadow[278]`` (the shadow's ``restart``). The OR2 is
  ``spare_c4_or2x2_7`` in the north-strip cluster nearest the ``took``
  register (29 um), the AND2 ``spare_c5_and2x2_4`` nearest the gate (30 um).
* ``spare_c4_tiehix1_20`` drives revision bit 0 in place of its own tie-low
  cell, which stays in place with its output open.
* The changed nets have their wires taken out and are routed again after an
  incremental global route, with every other net's wires marked FIXED.

The stage took three forms:

==================  =========  =========  ===========================================
run                 changed    routed     result
==================  =========  =========  ===========================================
metal-1             10 nets    84 nets    a spare OR2 of ``took_n`` and
                                          ``restart_n`` and a spare AND2; the router
                                          moved 74 neighbouring nets (sign-off's
                                          ``frozen``: nets_rerouted 103); frozen,
                                          equiv, rtl, structure and crossings passed
metal-2             10 nets    10 nets    as metal-1 with every other net's wires
                                          FIXED while the router runs (kept);
                                          release-4
metal-3             7 nets     7 nets     the frame sequencer's own take through
                                          one spare NOR2; slew 0.363 ns on 6 pins
==================  =========  =========  ===========================================

Release run release-4 (commit f6b37ad with metal-2) built the base again
from the export and matched both hashes, and the stripe passed sign-off
(signoff-stripe-11: SIGNOFF PASS, 27 passed). The top's run failed the slew
limit at the slow corner in both modes::

   FAIL  electrical   11 of 13 items passed, 629 s
     fail slew/func/SS: 4 pins over; worst spare_c4_or2x2_7/B 0.3518 ns (at most 0.32),
       u_config_sync.shadow[99]$_DFF_P_/SI 0.348 ns (at most 0.32)

The restart register ``u_config_sync.shadow[278]`` stands in the channel
between the second and third stripes (at y = 178 um), since the shadow
feeds the stripes' configuration ports. In the base its QN net is a few
microns long: the scan input of the next shadow bit and the frame
sequencer's NOR of ``took`` and ``restart`` (``u_frame_sequencer._1194_``)
stand beside it. The spare OR2 in the north strip, 115 um away, made it a
long net on an ``SDFHx1`` output. No spare cluster stands in the channels,
so no buffer can be placed near the register, and a resize would change the
base layers.

metal-3 read that NOR's output instead (``u_frame_sequencer._0551_``, the
take itself) through one spare NOR2 beside the error register's gate. The
NOR stands in the same channel, so its x1 output took the long net: the
same sign-off check on the development run of metal-3 failed with 6 pins,
worst 0.363 ns, and the flow's setup slack fell to +9.5 ps, since the take
also feeds the phase index. metal-2 stays as the best result (9834d6d), and
the two slew items stand in ``signoff/pending``. A base with spare clusters
in the top's channels, beside the configuration shadow and the frame
sequencer, would let both forms close. Release run release-5, started on
metal-3, was stopped once its development run showed the failure.

Two earlier starts of release-4 had been stopped within its base build, when
the block cell count was found to read the base's synthesis rather than the
changed RTL's (fixed in 490b533) and the scan trace to count the spare
flops as flops on no chain (fixed in f6b37ad).

Release run
-----------

Release run release-4 cloned commit f6b37ad (metal-2) into a new folder with
an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with
seven threads. ``make base`` rebuilt release 1.2 from the export of
3f8f0a8 in 16 minutes, and both final DEFs matched the recorded hashes::

   interp_stripe/final.def: OK
   interp_top/final.def: OK

The metal-only stage then changed the top::

   [INFO FLW-0972] metal change: spare_c4_or2x2_7 at 29.0 um from its loads
   [INFO FLW-0972] metal change: spare_c4_tiehix1_20 at 33.8 um from its loads
   [INFO FLW-0972] metal change: spare_c5_and2x2_4 at 30.3 um from its loads
   [INFO FLW-0974] metal change: u_read_return._23479_/A2 holds the error bit
   [INFO FLW-0975] metal change: 10 nets changed, 10 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco_restart_take         setup 405.4 ps, hold 153.2 ps
   eco_axi_error_hold       setup 405.4 ps, hold 101.6 ps

The stripe, the base's own, gave SIGNOFF PASS (signoff-stripe-11, 27
passed). The run was stopped during the top's sign-off once the slew failure
showed, and the top's sign-off, then the rest of ``make signoff``'s own
scripts, ``make handoff`` and ``make images``, were run again by hand in the
same checkout (signoff-top-11)::

   PASS  frozen       4 of 4 items passed, 563 s
   FAIL  electrical   11 of 13 items passed, 1253 s
     fail slew/func/SS: 4 pins over; worst spare_c4_or2x2_7/B 0.3518 ns (at most 0.32),
       u_config_sync.shadow[99]$_DFF_P_/SI 0.348 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 7400 s
   SIGNOFF FAIL interp_top (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, faults, record

The ``frozen`` check passed with ``base_layers``, ``placement``, ``pins``
and ``outline`` kept. Its figures: cells_added 1, cells_removed 1,
cells_resized 0, cells_moved 0, nets_rerouted 10. The two DEFs hold the same
214,919 components in the same places (the stage's own comparison), so the
one cell added and removed is the sign-off command's count of something
else, most likely the revision bit's driver moving from one tie cell to
another; we have not found out which. Setup is +53.7 ps and hold +10.0 ps
(sign-off, both modes and corners), insertion 441 ps, skew 69 ps, drop 1.30%
and 1.55%, power 386.2 mW, and the changed RTL's synthesis has 32,261 cells
(186,305 with the four stripes). Bench, coverage and mutants passed as in
release 1.2, and equiv and rtl prove the changed layout equal to the changed
RTL.
