Scan chains of the final and hand-off netlists
==============================================

``make signoff`` shifted the chains of the placed netlists only, and the
floorplan check traced the chains of the placed DEFs. After placement the
chains still change: the tree step orders them again by clock leaf and
reconnects the scan input of every flop whose neighbour changed, routed hold
repair buffers scan inputs, and release 1.3 changes the routed top in metal.
The chip team's test patterns come from the hand-off netlists, so the checks
now run where those come from.

* ``scripts/scan_chain_check.tcl`` holds the chain trace. The floorplan check
  sources it on the placed level, as in the landing checks, and ``make
  check-chains`` runs it alone on each final DEF.
* ``make signoff`` runs ``make check-chains``, then ``scripts/scan_shift.sh``
  on both final netlists, then the hand-off files, whose target shifts the
  hand-off netlists as well.
* A final netlist holds taps, fill and decaps, for which the scan bench now
  takes the kit's empty models.

Runs
----

==================  ===========================================  ==========================================================
run                 netlists or DEFs                             result
==================  ===========================================  ==========================================================
scan-final-1        release-7's build (the release 1.3 layout    chain check: 4 chains of 3123, 3123, 3123 and 3124 flops
                    from 749f271), final DEFs and netlists,      and 3 chains of 6823, 6823 and 761 hold every scan flop;
                    with 7a2ef41's scripts                       shift 4 of 4 and 19 of 19 chains, as on the placed
                                                                 netlists of the same build
chain-case-1        the placed stripe with the first scan input  ``FAIL ... has no scan input``, ``chain 3 does not end at
                    in its DEF removed (``make check-cases``)    scan_out[3]``, ``chain check ...: 3 failed``
handoff-scan-1      a build of 7a2ef41's tree: base, metal-only  liberty checks 6 of 6; shift 4 of 4 (46,207 cells) and
                    top and ``make handoff-files``               19 of 19 (235,428 cells with the stripe netlist)
release-9           ``make signoff`` in a clean clone of         both levels SIGNOFF PASS; chain check of both final DEFs
                    5748261                                      passed; shift 4 of 4 and 19 of 19 on the final netlists
                                                                 and on the hand-off netlists
==================  ===========================================  ==========================================================

Every chain has the length and polarity that the placed netlists show:
chains 3, 7, 11 and 15 (3,124 flops) are true from ``scan_in`` to
``scan_out``, the others inverted, with 3,123 flops in the other stripe
chains, 6,823 in chains 16 and 17 and 761 in the ring chain 18.
