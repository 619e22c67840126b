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

The stage took four forms:

==================  =========  =========  ===========================================
run                 changed    routed     result
==================  =========  =========  ===========================================
metal-1             10 nets    84 nets    a spare OR2 of ``took_n`` and
                                          ``restart_n`` and a spare AND2; the router
                                          moved 74 neighbouring nets (sign-off's
                                          ``frozen``: nets_rerouted 103); frozen,
                                          equiv, rtl, structure and crossings passed
metal-2             10 nets    10 nets    as metal-1 with every other net's wires
                                          FIXED while the router runs; slew 0.352 ns
                                          on 4 pins (release-4)
metal-3             7 nets     7 nets     the frame sequencer's own take through
                                          one spare NOR2; slew 0.363 ns on 6 pins
metal-4e            10 nets    10 nets    metal-2 with the restart register's QN
                                          net at twice the spacing on M4 to M7
                                          (kept); slew 0.314 ns at its worst pin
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
stand beside it. The spare OR2 in the north strip, 112 um away, made it a
long net on an ``SDFHx1`` output. No spare cluster stands in the channels,
so no buffer can be placed near the register, and a resize would change the
base layers.

metal-3 read that NOR's output instead (``u_frame_sequencer._0551_``, the
take itself) through one spare NOR2 beside the error register's gate. The
NOR stands in the same channel, so its x1 output took the long net: the
same sign-off check on the development run of metal-3 failed with 6 pins,
worst 0.363 ns, and the flow's setup slack fell to +9.5 ps, since the take
also feeds the phase index. Release run release-5, started on metal-3, was
stopped once its development run showed the failure.

metal-4 kept metal-2's gates and changed only how the long net is routed.
In metal-2 the QN pin and the spare's B pin, 112 um apart, read 0.348 and
0.352 ns: the wire's capacitance, not its resistance, sets the slew, and
``SDFHx1``'s output transition at the slow corner rises by about 14 ps a
femtofarad near 20 fF (its Liberty table). Sign-off's extraction gave the
net 20.1 fF of wire, 8.6 fF of it coupling, mostly to the branches of the
``ring_clk`` tree and of the shadow's clock that run along the same channel
(2.4 and 1.6 fF to the two largest). A non-default rule of wider spacing on
that one net takes the neighbours' tracks further away without moving them.
Each form was judged by sign-off's electrical check alone (``signoff run
--only electrical``) on the exported layout:

==========  ===========================  ==========  ==================================
run         spacing of net ``_0835_``    worst slew  wire (coupling, ground)
==========  ===========================  ==========  ==================================
metal-2     as drawn                     0.3518 ns   20.1 fF (8.6, 11.5)
metal-4a    twice on M2 to M7            0.3202 ns   18.0 fF (3.7, 14.3)
metal-4b    three times on M2 to M7      0.3209 ns   as metal-4a, routed round the same
metal-4c    twice (or three times) on    0.3499 ns   19.8 fF (7.8, 12.1)
            M7 only
metal-4d    twice on M6 and M7           0.3438 ns   19.4 fF (7.4, 12.0)
metal-4e    twice on M4 to M7 (kept)     0.3137 ns   17.4 fF (4.9, 12.5)
==========  ===========================  ==========  ==================================

With every layer spaced, the net went round on M4 along the stripes' north
edge, which added ground capacitance (metal-4a, 4b). Spacing only M6 and M7, or M7 alone, left most of the
coupling in place (7.4 and 7.8 fF in metal-4d and 4c).
metal-4e spaces M4 to M7 and leaves M2 and M3 as drawn, where the pins are
reached; its route runs up the channel on M7 and drops to M3 for 13 um at
the stripes' north edge. The slew is 0.3137 ns at ``spare_c4_or2x2_7/B``, 6 ps
under the limit, and the register's QN, the frame sequencer's NOR and the
next shadow bit's scan input are under it too. The stage still changes 10
nets and routes 10, with no violation, and its DEF was the same at 6, 7 and
8 threads. It is kept (a93a528), and the two slew rows left
``signoff/pending``. Its margin is small, and a base with spare clusters in
the top's channels, beside the configuration shadow and the frame
sequencer, would give such a change room (Weaknesses in the README).

Two earlier starts of release-4 had been stopped within its base build, when
the block cell count was found to read the base's synthesis rather than the
changed RTL's (fixed in 490b533) and the scan trace to count the spare
flops as flops on no chain (fixed in f6b37ad).

Release run
-----------

Release run release-6 cloned release commit a93a528 (metal-4e) into a new
folder with an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--record``, ``make handoff`` and ``make images`` with eight
threads. ``make base`` rebuilt release 1.2 from the export of 3f8f0a8, and
both final DEFs matched the recorded hashes::

   interp_stripe/final.def: OK
   interp_top/final.def: OK

The metal-only stage then changed the top::

   [INFO FLW-0972] metal change: spare_c4_or2x2_7 at 29.0 um from its loads
   [INFO FLW-0972] metal change: spare_c4_tiehix1_20 at 33.8 um from its loads
   [INFO FLW-0972] metal change: spare_c5_and2x2_4 at 30.3 um from its loads
   [INFO FLW-0974] metal change: u_read_return._23479_/A2 holds the error bit
   [INFO FLW-0975] metal change: 10 nets changed, 10 nets routed again
   [INFO FLW-0979] metal change: _0835_ routed at twice the spacing on M4 to M7
   [INFO DRT-0199]   Number of violations = 0.
   eco_restart_take         setup 401.4 ps, hold 158.7 ps
   eco_axi_error_hold       setup 401.4 ps, hold 99.2 ps

The stripe, the base's own, gave SIGNOFF PASS (signoff-stripe-12, 27
passed, 37 minutes), with the figures of signoff-stripe-10. The top gave
SIGNOFF PASS (signoff-top-12, 29 passed, 118 minutes)::

   PASS  equiv        6 of 6 items passed, 457 s
   PASS  frozen       4 of 4 items passed, 476 s
   PASS  electrical   13 of 13 items passed, 1143 s
   PASS  slack        42 of 42 items passed, 1165 s
   PASS  rtl          6 of 6 items passed, 1305 s
   PASS  bench        16 of 16 items passed, 1566 s
   PASS  drc          3 of 3 items passed, 7080 s
   SIGNOFF PASS interp_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

   slew/func/SS pass 0 pins over; worst spare_c4_or2x2_7/B 0.3137 ns (at most 0.32)

``frozen`` passed with ``base_layers``, ``placement``, ``pins`` and
``outline`` kept, 0 changes each. Its figures: cells_added 1,
cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 10. Sign-off
dumps both layouts with the same 214,919 instances at the same places; the
netlists differ in the three spares' pins, the error gate's ``A2`` and the
revision tie-low's output, which is left open. The stage without the re-tie
of revision bit 0 gave cells_added 0 and cells_removed 0 (frozen-probe-1),
so the one cell added and removed are the spare tie-high that gains an
output and the tie-low that loses it.

The top's other figures: setup +53.7 ps, hold +10.4 ps (both modes and
corners), insertion 441 ps, skew 69 ps, port skew 40.3 ps, drop 1.30% and
1.55%, power 386.2 mW, 50,598 placed cells at 77.2%, and the changed RTL's
synthesis has 32,261 cells. Bench 16 of 16 items (3040 pixels per
kilocycle, 75 beats per block, 2917 at 265 cycles, the open item),
coverage 99.2% and 98.8%, mutants 26 of 30 and 16 of 20. equiv and rtl
prove the changed layout equal to the changed RTL. The drop check still
draws each stripe's current at its centre line (worst points at x = 513.8
and 383.0 um, the centres of the fourth and third stripes), so the
``tool:`` row stays.

The stripe's final DEF, its views (LEF, and Liberty and SPEF of each corner)
are byte for byte those of release-3, and its GDS and the base top's GDS
equal release-3's but for the dates that each run writes into a GDS
(``scripts/gds_digest.py``, now run by ``make base`` against
``flow/metal/base_gds.digest``; the release commit compared the DEFs only).

The project's own scripts that ``make signoff`` runs then passed on the
same layouts:

* flat timing through both levels: setup +30.8 ps and hold +10.2 ps;
  insertion 388.3 to 473.1 ps and skew 67.0 ps at the slow corner (368.9 to
  496.7 ps with derates), 273.0 to 333.3 ps and 49.4 ps at the fast one;
* drop of both levels with each stripe copy at its feed points: VDD 0.477%
  in the stripe and 0.572% at the top, 1.049% of 3%; VSS 0.440% and
  0.543%, 0.984%;
* floorplan checks: starting utilisation 0.531 and 0.191, SLVT 12.1% and
  4.1%, 384 and 336 spare cells fixed and tied;
* withdrawn memory, scan shift (4 of 4 and 19 of 19 chains), the four-state
  run at both levels, and the block's cell count: 4 x 38,511 + 32,261 =
  186,305 (186,245 without buffers and ties, sign-off's own figure).

``make handoff`` then wrote the hand-off files, and the timing model check
passed at both levels in every corner (500 and 463 port bits); the clock
arrival at the top's port registers is 403.1 to 430.6 ps on the AXI side at
the slow corner and 197.1 to 213.0 ps at the ring inputs. ``make images``
drew the routed levels; the change itself is drawn by ``make metal-image``
(``doc/images/interp_top_metal_change.png``, from release-6's top).
``make signoff`` took 185 minutes, and the whole run 190.

The project's checks (``.ci/run``) passed on the release commit in a clean
checkout with an empty HOME: 6 of 6 in 70 minutes on four cores beside the
release run (ci-metal-2).

Earlier release run
-------------------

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
