Bench figures tied to a release or to the clock
===============================================

The top bench is to be frozen before the work on a faster grade, so it must
hold no figure that a new base changes. It expected ``REVISION`` to read
0x0101 from a constant of its own. The expected value now comes from the
run's ``+revision=HEX`` argument, which the bench's plusargs give to the
``ring`` run, the only run that reads the register (commit 74571cc). A run
that reads ``REVISION`` without the argument stops.

Runs
----

=========================  ===================================  ==========================================================
run                        input                                result
=========================  ===================================  ==========================================================
revision-arg-1             ``ring`` with ``+revision=0100``     ``register 00000048 reads 00000101, expected 00000100``
                                                                at 2349.3 and 9139.3 ns, ``BENCH FAIL`` (simulator and
                                                                the four-state simulator alike)
revision-arg-2             ``ring`` without ``+revision``       ``REVISION is read, but the run has no +revision=HEX
                                                                argument``, fatal, exit 1
signoff-revision-1         sign-off's bench with the plusargs   ``FAIL bench 15 of 16 items passed``, the ``ring`` run
                           giving 0100                          failing on the same line
function-revision-1        sign-off's design, bench, coverage   ``PASS`` all four: bench 16 of 16, coverage 99.2% of
                           and mutants with 0101                lines and 98.8% of branches, mutants 26 of 30 and 16 of
                                                                20, as in signoff-top-12
bench-period-1             every run at ``+period_ns`` 1.0,     all pass at 1.0; ``regions`` fails at 0.8; ``transfer``
                           0.8 and 0.625                        and ``restartclear`` fail at 0.625
bench-period-2             every run at ``+period_ns`` 0.909    11 pass; ``restartclear`` fails: ``the error response's
                                                                R handshake at 13700.5 ns, not -1 cycles from the
                                                                take's edge at 13701.4 ns``
=========================  ===================================  ==========================================================

The bench's runs are built by the simulator as sign-off builds them, and
bench-period-1 and -2 ran the built bench directly. None of the failures at
other periods is a fault of the RTL; they are the bench's own, listed below.

Figures that a new base or a faster clock would change
------------------------------------------------------

Nothing else in ``tb/`` was changed. The bench still holds these figures:

* The ``restartclear`` run compares an R handshake's time with the take's
  edge plus a whole number of periods, as real numbers
  (``interp_top_runs.svh``, ``axi_error_handshake_time``). A half period
  that is not a whole picosecond is rounded to the 1 ps time precision, so
  the clock drifts from the sum, and the run fails at 0.909 and 0.625 ns
  (bench-period-1 and -2).
* The ring driver draws from the bench's random generator on each ring
  edge, so the scenes of the random runs depend on the core period. At 0.8
  ns the ``regions`` scene failed the run's own check that two blocks of
  stripe 0 need more regions than a cache holds, which is a fault of the
  stimulus, not of the design.
* The ``transfer`` run places its resets at offsets in ns from a sync edge
  counted in core cycles, written for a 1 ns core and a 10 ns ring clock;
  at 0.625 ns the case of a core reset 20 ns before the edge met a read of a
  frame that had not started.
* The ring clock starts 3.3 ns late so that its edges fall at every phase of
  ``clk``; at a whole ratio of the periods (1 ns and 10 ns) each ring edge
  falls 0.8 ns after a core edge, so that intent holds only at other
  periods.
* The resets are released 0.25 ns after an edge, a quarter of a 1 ns period;
  the ring bench's fixed delays (70 ns, 30 ns, 7 ns between the two reset
  releases, 1 ns) assume the 10 ns ring clock.
* The memory model's latencies (120 and 265 cycles), the ``onefree`` gap of
  32 cycles, the AXI favour hold of 300 cycles and the stripe bench's
  latencies are in cycles, so a memory whose latency is fixed in ns would
  need more of them at a faster clock.
* The ring-cycle counts of the status bounds (``CLEAR_BOUND`` of 7 and the
  status waits) assume that the core's two or three cycles fit inside one
  ring cycle; a faster core keeps them true.
* Figures of the RTL and of the specification, which change only with an
  RTL revision: ``STORE_BEATS``, ``VECTOR_QUEUE_BEATS``, the pipeline
  latency of 19 and the bounds of 22 and 10, the 14 regions and the
  ``onefree`` layouts built for them, the stripe bench's read stages and
  exclusion tables, and the register map.

The bench has no cell names, no paths into a netlist and no file writes, so
a new layout changes nothing in it.
