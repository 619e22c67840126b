Cells by unit
=============

Written by make cell-table from the synthesis reports of cells by module at RTL commit 418f6a2, and from the routed layouts of release 1.3 (final DEFs, SHA-256 stripe d13b7f2c5847 and top 7b64eaec22c6).
Registers count flops before the scan swap, and area is cell area in um2, macros included.
Placed counts the layout's instances whose names keep the unit's instance path, macros included.
The flow's buffers, clock tree and the logic that timing repair rebuilt have names of their own and
are counted apart. Tie cells that the flow adds take the name of the cell that they tie and count
with its unit. A dash means no figure.

Stripe
------

==============================  =========  =====  =========  ======  ==========  ======  =============  =================
unit                            instances  cells  registers  macros  area (um2)  placed  planned cells  planned registers
==============================  =========  =====  =========  ======  ==========  ======  =============  =================
reference_cache                 2          16143  6160       16      14026       15895   -              5310
tile_prefetcher                 1          7102   1184       0       982         6914    -              -
address_generator               1          4559   2147       0       932         4497    -              -
bilinear_filter                 2          2948   238        0       390         2898    -              -
occlusion_classifier            1          1849   560        0       293         2028    -              -
pixel_output                    1          1745   1000       0       386         1743    -              960
pixel_blend                     1          1471   443        0       234         1470    -              -
vector_window                   1          1196   492        0       219         1187    -              2232
interp_stripe (own logic)       1          1148   134        0       119         988     -              -
position_sequencer              1          364    135        0       59          362     -              -
clock_gate                      2          2      0          0       1           2       -              -
flow buffers and tree                      -      -          -       -           6902    -              -
logic rebuilt by timing repair             -      -          -       -           937     -              -
spare cells                                -      -          -       -           384     384            32
total                                      38527  12493      16      17640       46207   26000          12000
taps and fill                              -      -          -       -           57069   -              -
all components                             -      -          -       -           103276  -              -
==============================  =========  =====  =========  ======  ==========  ======  =============  =================

Planned figures:

* Frame interpolator budgets, Floorplan area: the stripe's 26,000 cells and 12,000 registers, the vector window's 2,232 registers and the output FIFO's 960. The caches' figure adds their landing buffers, read registers and outstanding requests (3,840, 960 and 510). The 920 registers of region tags, valid bits and holders, which the caches share with the prefetcher, and the 2,600 of the pipeline and control are given for no one unit.
* Frame interpolator specification, Floorplan and Spare cells: 16 clusters of 24 cells, two of them flops.

Top
---

The four stripes are black boxes here and count as macros.

==============================  =========  =====  =========  ======  ==========  ======  =============  =================
unit                            instances  cells  registers  macros  area (um2)  placed  planned cells  planned registers
==============================  =========  =====  =========  ======  ==========  ======  =============  =================
read_return                     1          16318  8942       0       3493        16018   12000          7936
vector_row_buffer               2          4615   2364       2       7660        4605    -              -
axi_read_master                 1          3220   861        0       516         3178    -              -
vector_feed                     4          2317   548        0       338         2258    -              -
interp_top (own logic)          1          1617   3          4       77201       1605    -              -
config_sync                     1          1233   806        0       273         1236    -              -
ring_node                       1          1170   360        0       196         1166    -              -
frame_sequencer                 1          866    238        0       134         848     -              -
pixel_buffer                    4          780    252        0       125         780     -              -
vector_read_arbiter             1          125    41         0       22          125     -              -
reset_sync                      2          6      4          0       2           10      -              -
flow buffers and tree                      -      -          -       -           18047   -              -
logic rebuilt by timing repair             -      -          -       -           392     -              -
spare cells                                -      -          -       -           336     336            28
total                                      32267  14419      6       89958       50604   -              -
taps and fill                              -      -          -       -           164315  -              -
all components                             -      -          -       -           214919  -              -
==============================  =========  =====  =========  ======  ==========  ======  =============  =================

Planned figures:

* Frame interpolator budgets, Return store: the store's 32 entries of 248 flops, about 12,000 cells with its read select and control. The input register and the broadcast are not in that figure.
* Frame interpolator specification, Floorplan and Spare cells: 14 clusters of 24 cells, two of them flops.
* The documents give no total for the top.

Totals against the plan
-----------------------

======  =====  =======  =====  =========  =======  =====  ======
level   cells  planned  ratio  registers  planned  ratio  placed
======  =====  =======  =====  =========  =======  =====  ======
stripe  38527  26000    1.48   12493      12000    1.04   46207
top     32267  -        -      14419      -        -      50604
======  =====  =======  =====  =========  =======  =====  ======

Placed is without taps and fill, and the top's counts each stripe as one instance.
