Read path study of the top's workload
=====================================

The top's workload goal is 3000 pixels per kilocycle for the four stripes
together. The design reaches 2400 in sign-off's bench run, with the R channel
busy 726 cycles in 1000, and for about a quarter of the cycles the beat at the
head of the return waits for a credit at its stripe and cache. This study asks
how far a different read path would take the same design, before any change to
it is planned.

``make throughput-study`` (``scripts/throughput_study.sh``) runs the top
bench's workload run (7680 x 32, read latency 120 cycles, seed 1) on the
design and on two models of the read path, each a patch from
``tests/cases/throughput`` applied to a copy of the RTL:

``issue_window``
   The read master grants a stripe and cache only while the beats it has
   issued and not yet had credited back stay within a window. A window of 8
   is a credit check before the request.

``return_buffer``
   The return keeps a queue for each destination, and any queue whose head
   has a credit may send, so a beat without a credit holds no other. The
   port closes when the buffer holds its capacity (0 is unbounded).

The models are study code with queues and integers, not design RTL. The
study fails if a run fails or prints no figure (seen with a bench build that
does not run).

Run throughput-1
----------------

Study of the design at ``a97e712``, compiled two-state by the simulator of
the project's tools. Its design figure differs from sign-off's bench run (2400)
by the simulators' order of events.

==============  ========  =====  ==========  ================  =====
model           setting   value  pixels per  R channel busy    bench
                                 kilocycle   (per mille)
==============  ========  =====  ==========  ================  =====
design          none             2418        736               pass
issue_window    window    16     1876        559               pass
issue_window    window    24     2397        726               pass
issue_window    window    32     2489        748               pass
issue_window    window    48     2513        761               pass
return_buffer   capacity  8      2487        762               pass
return_buffer   capacity  16     2768        842               pass
return_buffer   capacity  32     2947        896               pass
return_buffer   capacity  none   2987        905               pass
==============  ========  =====  ==========  ================  =====

Findings
--------

Holding requests back does not help. Below 24 beats a window starves the
port, and above it the head-of-line stalls come back, so no window gains more
than 5%.

A return buffer that lets beats pass one another gains in step with its
size, but even an unbounded one ends at 2987, since the R channel is then 905
cycles in 1000 busy and the workload fetches 80 beats per block (1.25 fetched
pixels per output pixel and cache, where the plan's port budget counted 1.14
for main footprints alone). In the unbounded run, one destination's queue held
up to 89 beats.

The goal therefore needs two changes to the plan, not one to the top: about
32 beats of return storage that beats can pass (1 KB, about 8,200 flops, half
again the top's cells, or a memory that the plan's macro count does not
have), and a few percent fewer fetched beats per block, such as candidate
columns shared with the main regions. Until then the goal stays open with
this study as its cause.
