Design review
=============

Each row below is a fault that was shown on the plan by working a concrete
case through it, with the fix that the specification now carries and the
test or run that covers it. Rows R1 to R8 come from the design review of the
plan, rows S1 to S5 from a second review of the plan, rows C1 to C6
from the review of the read path revision (the shared return store and the
fetch rules for winning candidates), and rows E1 to E5 from the review of
the spare cells, the revision register and the metal-only change. The derivations behind
the figures are in the budgets document (Frame interpolator budgets), and
the protocol models are described in Frame interpolator protocol models.

Bench runs are named by bench and run: the stripe bench has ``workload``,
``covered``, ``latency``, ``stalls``, ``foreground``, ``rowturn``,
``twoframes`` and ``edges``. The top bench has ``workload``, ``axierror``, ``restartclear``,
``overrun``, ``ring`` and ``resets``. Sign-off checks are named by level.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - Latency was counted from the block's entry, so every position of a
       block shared one entry cycle. Position 4 would leave at entry + 23
       against the bound of 22, and position 255 at entry + 274, although
       the pipeline takes 19.
     - serious
     - Entry is defined per position at the ports: position 0 after the
       block's ready cycle, each later position one cycle after the one
       before plus its empty slots. The bench rebuilds every entry from the
       reference model's occluded pixels.
     - stripe bench ``latency`` (``latency_cycles_max`` 19 against 22,
       ``refetch_cycles_max`` 8 against 10), stripe sign-off ``goals``
   * - R2
     - A landing buffer of one line deadlocks the read return: the first
       line of a tile fills it, the second line waits at the top without
       room, and the shared R channel stops all four stripes. Even with room
       for a tile, three beats are in flight across the two registered
       boundaries when the stripe stops accepting.
     - serious
     - The top keeps a credit count per stripe and cache, sends a beat only
       against a credit and holds ``axi_rready`` low while the beat at the
       head has none. The landing buffer holds 8 beats, two whole tiles, so
       the second line of a tile always has room.
     - ``model/messages.m`` (deadlock, credits and ownership, and its
       one-line variant deadlocks), stripe bench ``stalls``, top bench
       ``workload``
   * - R3
     - Full-width fills only shared slots with the other cache's
       refetches. With banded occlusion (25% of blocks fully covered) the
       stripe ran at 0.718 pixels per cycle, and at 0.729 with covered and
       uncovered balanced, both under 0.75.
     - serious
     - Half fills (one 4-pixel word of both lines) go into the banks of the
       word parity that a read leaves idle, so fills take no issue slot and
       the stripe issues 1/(1+f) positions per cycle, 0.80 at f = 0.25.
     - ``model/port_schedule.m`` (no bank read and written in one cycle,
       every half fill completes), stripe bench ``workload`` and
       ``covered``, ``pixels_per_kilocycle`` at least 750
   * - R4
     - A direct-mapped 64-pixel window aliased a foreground footprint with
       a background footprint 64 pixels away (a +128 pixel foreground over a
       static background at phase 0.5), so background candidates were lost
       where halos form. The last block of a block row and the first of the
       next aliased too, since 1,920 is 30 windows.
     - serious
     - Regions of one tile column each, 14 per cache, with one tag each and
       shared by key. A block waits for a free region, and a candidate is
       excluded only when the block alone would need more than 14 regions,
       by the stated rule. Exclusions are counted in ``EXCLUDED_COUNT``.
     - stripe bench ``foreground`` (+128 pixels at phase 128) and
       ``rowturn``, the exclusion count read at the end of every run
   * - R5
     - With 4-line tiles one AXI port needs 4 x 0.75 x 2 x 1.3 / 8 = 0.975
       beats per cycle for 3.0 Gpixel/s, 98% of the port, and the plan had
       dropped the top's target to 2.0 Gpixel/s.
     - serious
     - Line-pair tiles cut the overfetch to about 1.14, so main footprints
       need 0.86 beats per cycle (0.96 with candidate tiles, see S1). The
       top's target stays 3.0 Gpixel/s with all four stripes contending.
     - top bench ``workload`` (``pixels_per_kilocycle`` at least 3000),
       top sign-off ``goals``
   * - R6
     - A ring reset after an odd number of applies flipped the request
       toggle, which the core took as an apply and so loaded default bases.
       A ring write during the frame-start copy was sampled while its bits
       changed.
     - serious
     - A staging register held until the core acknowledges, request and
       acknowledge through synchronisers, a status snapshot held while it
       crosses, and each reset synchronised into the other domain so that a
       reset never makes an event.
     - top bench ``resets`` (each reset alone and both together, in each
       cycle of a transfer, an access in the first cycle after each
       release) and ``ring``
   * - R7
     - Tags held only tile coordinates, so a small bench frame on new
       source buffers hit the previous frame's tiles.
     - minor
     - All tags and valid bits are cleared at frame start.
     - stripe bench ``twoframes``, ``model/messages.m`` (a variant that keeps
       the tags fails on ownership)
   * - R8
     - The IR split left the drop along the stripe's M6 straps, between the
       top's connections, in neither run. At a 50 um feed spacing it was
       estimated at 7.8 mV (1.1%), more than the stripe's whole 1.0% share.
     - minor
     - The stripe's IR run is fed at the top's via-stack positions, and the
       top's strap pitch over the stripes is set from that run (33 um to
       start, 16.2 um in the first routed top, now 5.4 um, the stripe's own
       M6 pitch).
     - stripe sign-off ``ir`` with those sources, top sign-off ``ir``, and
       ``make top-ir-drop`` with each stripe loaded at the same via stacks
       (run ir-1)
   * - S1
     - The port budget counted main footprints only. With a quarter of the
       blocks fully occluded and background vectors far from the main ones,
       candidate tiles in both frames add 72 beats per block time to the
       293 of the main tiles, 1.07 beats per cycle, and 1.28 without any
       shared column.
     - serious
     - The specification fetches candidate tiles only for inconsistent
       blocks, only in the refetch cache and only for candidates that pass
       the ``fg_dist`` test, and a key that matches a resident region shares
       it. A background vector taken from the west or east neighbour then
       costs one new tile column per block. Recomputed: 0.96 beats per cycle
       at 25% inconsistent blocks, so 3.0 Gpixel/s holds with 4% in hand.
       Two new columns per inconsistent block would need 1.06 and hold the
       stripes to 0.70 pixels per cycle, so the budget allows at most 1.4
       new candidate columns per inconsistent block on average.
     - top bench ``workload`` with background vectors far from the main
       ones, and top sign-off ``goals``. The case holds on the design: the
       workload on a full-width 7680 x 32 frame fetches 80 beats per block
       and reaches 2400 pixels per kilocycle against 3000; the return channel
       carries 0.726 beats per cycle and its head beat waits for a credit in
       26% of cycles. A study of the read path (read path study of the
       top's workload, throughput-1) shows that a return in which beats pass
       one another reaches 2947 with 32 beats of storage and 2987 unbounded,
       at 80 beats per block, 10 of them candidate tiles, so the goal needs
       that storage and candidate tiles cut to about 7 beats per block; the
       item stays open
   * - S2
     - With 48-pixel regions released whole, block b+2 could request its
       new column only after block b retired, leaving about 50 cycles of a
       block time for request, fabric and memory. A read latency of 150
       cycles slowed the stripes to 0.58 pixels per cycle, and a bench
       memory model with a short latency hid it.
     - serious
     - The specification uses 14 one-column regions and lets the prefetcher
       run two blocks ahead, so block b+2 takes free regions and requests
       its tiles when block b starts to issue. That leaves two block times
       (683 cycles) for requests, memory and fills, and the design
       tolerates a read latency of about 265 cycles from the AR handshake
       to the first beat with all four stripes in step. The specification
       does not state this latency yet (proposed: 200 cycles).
     - top bench ``workload`` with the memory model at that latency and the
       four stripes starting together
   * - S3
     - The top's IR run loads only its two vector SRAMs (8 mW). The stripes'
       own macros (4 x 16 x 2.0 = 128 mW) and about 104,000 cells draw
       current through the top's M8 and M9 straps, which neither run sees,
       so both levels can pass their shares while the total drop exceeds
       3%.
     - serious
     - Open until the top's IR run exists. That run must load each stripe's
       M6 feed points with the stripe's own current (its 16 macros at
       2.0 mW each and its cells at the power of the stripe's own run), and
       must fail when any stripe has no load.
     - top sign-off ``ir``, stripe sign-off ``ir``
   * - S4
     - With the sequence {0, 128} and a new frame pair before every second
       sync, one sync ignored while busy made the next sync start the next
       phase, so every later pair was shown in reverse order.
     - serious
     - Settled: the phase index advances on every sync event, taken or
       ignored, so later frames stay in step with the host's frame pairs.
     - top bench ``overrun`` (several frames after an ignored sync, each
       checked for its pair and phase)
   * - S5
     - A second apply while the first waited for the next frame start
       could not load the staging register. Dropping it would leave the
       core on the old phase sequence while the ring registers read back the
       new one.
     - serious
     - Settled: an apply while one is pending is remembered, the staging
       register is loaded again from the ring registers after the
       acknowledge and a new request is sent, so the last apply takes
       effect. ``STATUS.apply_pending`` stays set until then.
     - top bench ``ring`` (two applies within one frame, the core's
       configuration and ``apply_pending`` checked)
   * - C1
     - Vector rows pass through the return store. With entries of 240 bits,
       enough for a pixel beat, every 31-bit vector entry lost bit 30, the
       top bit of its match error: an error of 700 arrived as 188, and every
       cost, decision and winner after it was wrong.
     - serious
     - Fixed: an entry is 248 bits, eight 31-bit vector entries, and a
       pixel beat uses 240 of them.
     - top bench ``axierror`` (its random-field frame has match errors of
       512 and above in both fields; 4,315 pixels change when bit 9 of the
       errors is dropped, and the pixel check failed with bit 30 cleared in
       the memory model)
   * - C2
     - The port budget counted occupancy only. The four stripes start a
       frame together and fetch in step, so a block's tiles must also come
       back inside the prefetch window, and no read latency was stated.
     - serious
     - Already handled by 14 one-column regions and two blocks of
       lookahead (about 265 cycles tolerated by derivation). The
       specification now states the workload's latency (120 cycles) and the
       longest tolerated, and the bench runs both. Still open: at 265 cycles
       the figure is 2917 against 3000, listed in ``signoff/pending``.
     - top bench ``workload`` (120 cycles) and ``longlatency`` (265 cycles)
   * - C3
     - After an exclusion among winners, a candidate that won nowhere, and
       so was never fetched, can become the least-cost candidate at the
       excluded one's pixels. The refetch has no tag compare and reads
       whatever its region holds.
     - serious
     - Fixed: after an exclusion the winners are found again over the
       remaining candidates and taking restarts until every winner fits.
       The specification and the reference model state the rule, and the
       caches assert that every read hits valid lines. The case needs 8
       candidates or more; at 7 all candidates must win for an exclusion.
     - stripe bench ``exclusion`` in the build at ``BG_CANDIDATES`` 8 (a
       candidate that won nowhere takes 8 pixels of the excluded one, all
       256 pixels checked), the reference model in ``pressure``, the read
       assertion in every run
   * - C4
     - The winner test had no cells or cycles. Evaluated per pixel it is
       256 x N costs per block, about 2,200 cells at N = 5.
     - serious
     - Fixed: the per-line form, one line per cycle and 16 cycles per block
       in ``candidate_winners``, with slopes of +1 or -1 on each half line.
       It came to 1,105 cells in synthesis, about twice the plan's 500.
     - stripe bench, every run: each block's winner set and line range
       against the reference model's per-pixel choice
   * - C5
     - A field's 60 beats returned back to back fill a 32-beat store in
       about 37 cycles, since a vector row buffer takes one beat in 8, and
       hold the cache beats behind them.
     - minor
     - Fixed: each vector queue holds at most 4 beats, enforced by the
       vector requester, which issues a burst only into places that it has
       reserved.
     - ``model/return_store.m`` (vector rows and the cap; its variant
       without the reservation breaks the cap), top bench ``axierror``
       (both fields' rows back to back during tile traffic, each field
       checked against its 4 places)
   * - C6
     - The first pass's figures disagreed: 2400 pixels per kilocycle at 80
       beats per block needs 750 beats per 1000 cycles, more than the 726
       busy cycles measured.
     - minor
     - Fixed: the bench counts beats per block and busy cycles as R
       handshakes over one window, and the budget is derived again from
       them.
     - top bench ``workload`` (``beats_per_block`` 75,
       ``port_busy_per_mille`` 819)
   * - E1
     - The clear was tied to a frame start. ``CONTROL.restart`` stays in
       the shadow, so after one restart every later frame start would clear
       an error of the frame before, and a configuration taken while
       disabled starts no frame, so the usual recovery (disable, reprogram,
       enable with restart) would never clear the bit.
     - serious
     - Fixed: the clear acts in the cycle after the take (``took`` with the
       shadow's ``restart``), enabled or not, and an error in the same cycle
       sets the bit again.
     - top bench ``restartclear`` (failed on release 1.2's RTL, passes on
       release 1.3's)
   * - E2
     - Spare flops with the clock tied stop the scan stitch and leave
       unclocked registers for setup checks; with dont_touch on a clocked
       spare flop the tree builder stops.
     - serious
     - Fixed: spare flops take a leaf of the ``clk`` tree, with D, SI and SE
       tied, are protected by fixed placement alone, and are left out of the
       scan stitch and the chain counts.
     - both levels through the flow with spares, the floorplan check's
       spare and chain lines, the scan shift run, sign-off ``clocks``,
       ``constrained`` and ``structure``
   * - E3
     - A base built from an export of ``rtl/`` alone takes constraints, flow
       and tools from the later tree, so a changed script would give another
       start for the frozen check, unnoticed.
     - serious
     - Fixed: the base is built from a full export of release 1.2's commit,
       and its final DEFs are compared with release 1.2's, byte for byte,
       and its GDS in all but the dates written into them, before the
       metal-only stage runs.
     - release 1.3's run record (release-6: base hashes; GDS digests by
       ``scripts/gds_digest.py``), sign-off ``frozen`` with base layers,
       placement, pins and outline kept
   * - E4
     - ``apply_pending`` falls before the first status snapshot after the
       take reaches the ring, so a driver that polls it and then reads
       ``STATUS.axi_error`` can see the cleared bit still set.
     - serious
     - Fixed: the register table states that the clear shows with the first
       snapshot after the take, 7 ring cycles after ``apply_pending``
       falls.
     - top bench ``restartclear``, reading ``STATUS`` at that bound
   * - E5
     - The spare mix named a two-input multiplexer, which the kit lacks, and
       the platform bars the smallest sizes.
     - minor
     - Fixed: AO22 and AOI22 with inverters, in sizes x1 and up.
     - ``flow/common/spare_cells.tcl``'s cell list
