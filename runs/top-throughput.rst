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

==============  ========  =====  ================  ==========  ==============  =====  =====
model           setting   value  mix               pixels per  R channel busy  beats  bench
                                                   kilocycle   (per mille)     per
                                                                               block
==============  ========  =====  ================  ==========  ==============  =====  =====
design          none             bench's           2418        736             80     pass
issue_window    window    16     bench's           1876        559             80     pass
issue_window    window    24     bench's           2397        726             80     pass
issue_window    window    32     bench's           2489        748             80     pass
issue_window    window    48     bench's           2513        761             80     pass
return_buffer   capacity  8      bench's           2487        762             80     pass
return_buffer   capacity  16     bench's           2768        842             80     pass
return_buffer   capacity  32     bench's           2947        896             80     pass
return_buffer   capacity  none   bench's           2987        905             80     pass
design          none             no inconsistent   2744        740             70     pass
return_buffer   capacity  32     no inconsistent   3648        984             70     pass
==============  ========  =====  ================  ==========  ==============  =====  =====

The last two rows take the inconsistent blocks out of the workload
(``+inconsistent=0``), and with them every candidate tile and every occluded
pixel. They are no test of the goal, only a measure of the candidates' share.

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

Main footprints cost 70 beats per block, close to the plan's 1.14 fetched
pixels per output pixel, and the candidate tiles of the bench's mix (9 blocks
in 32 inconsistent, a third of them far from their background) add 10. With a
32-beat return and no candidates the four stripes run at 3648.

The goal therefore needs two changes to the plan, not one to the top: about
32 beats of return storage that beats can pass (1 KB, about 8,200 flops, half
again the top's cells, or a memory that the plan's macro count does not
have), and candidate tiles cut from 10 to about 7 beats per block, so that
the R channel stays under about 900 cycles in 1000 at 3000 pixels per
kilocycle, for instance by sharing candidate columns with the main regions.
Until then the goal stays open with this study as its cause.
