Stripe outline and starting utilisation
=======================================

The stripe was planned at about 100 x 210 um with 52% starting utilisation, counted as
standard cells and taps over the core less the macros and their halos. The first
synthesis of the full stripe RTL (stripe-synth-1, RTL fc84bfb) gave 34,808 cells,
12,554 of them registers, and 6,128 um2 of standard cells before scan. Scan flops
add 0.073 um2 a register, so the stripe needs about 7,200 um2 of cells and taps.

At 100 x 210 um the rows between and around the 16 macros hold about 6,000 um2
by our estimate, so the stripe cannot start below 100%. We made the stripe both
taller and wider. At 240 um the top, with its 40 um north strip, stays near
2:1 with the stripes in a row; the width then follows from the utilisation:

==============  ============  ===========  =====================  ====================
run             RTL           outline      cells and taps (um2)   starting utilisation
==============  ============  ===========  =====================  ====================
stripe-place-1  fc84bfb       120 x 240    7,194                  0.505
stripe-place-2  fc84bfb       118.2 x 240  7,196                  0.521
stripe-place-4  5a47aea       118.2 x 240  6,561                  0.475 (check failed)
stripe-place-5  5a47aea       113.2 x 240  6,556                  0.519
==============  ============  ===========  =====================  ====================

The RTL then dropped constant and duplicate registers (11,544 remain), and the
floorplan check failed stripe-place-4 on its 0.50 to 0.54 window:

::

   FAIL starting utilisation 0.475 (6561 um2 of cells and taps over 13813 um2 of rows; 0.497 with repair), the target is 0.50 to 0.54

The stripe is now 113.2 x 240 um. The channel between a cache's two columns is
13.5 um and the logic column between the caches about 16 um. The top follows:
stripes at a pitch of 125.2 um from x = 62 um, 554 x 288 um in all (1.92:1).

The largest units by registers are the two reference caches (6,388 registers
before the RTL change, mostly the landing buffers of eight 256-bit beats) and
the address generator (2,315). The planned chain length of about 1,900 flops
assumed some 7,600 registers; the chains now hold 2,886 each.

Not yet checked: routing congestion in the 13.5 um channels, which hold the
caches' read registers beside 64 macro pins a side.

Outline revision
----------------

The read path revision brought the stripe to 38,511 cells, and the
113.2 x 240 um outline then started placement at 0.600 (stripe-route-7). The
outline revision made the stripe 118.8 x 243 um, with 15.66 um cache channels
and an 18.44 um centre column, and the top 576.72 x 299 um: 0.530 at the
start of placement in stripe-outline-1 and 0.529 in the kept layout
(stripe-outline-2). Its runs are recorded in Release 1.1:
the outline revision.
