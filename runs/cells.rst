Cells by unit
=============

Written by make cell-table from the synthesis reports of cells by module, RTL c08e877.
Registers count flops before the scan swap; area is cell area in um2, macros included.

Stripe
------

=========================  =========  =====  =========  ======  ==========
unit                       instances  cells  registers  macros  area (um2)
=========================  =========  =====  =========  ======  ==========
reference_cache            2          11607  5454       16      13349
address_generator          1          4658   2147       0       943
tile_prefetcher            1          4424   714        0       608
bilinear_filter            2          2943   238        0       387
occlusion_classifier       1          2065   560        0       321
pixel_output               1          1764   1000       0       389
vector_window              1          1576   756        0       309
pixel_blend                1          1464   443        0       233
interp_stripe (own logic)  1          589    71         0       56
position_sequencer         1          365    135        0       59
clock_gate                 1          1      0          0       0
total                                 31456  11518      16      16654
=========================  =========  =====  =========  ======  ==========

Top
---

The four stripes are black boxes here and count as macros.

======================  =========  =====  =========  ======  ==========
unit                    instances  cells  registers  macros  area (um2)
======================  =========  =====  =========  ======  ==========
vector_row_buffer       2          4507   2354       2       7648
axi_read_master         1          2960   824        0       477
read_return             1          2747   1133       0       459
vector_feed             4          2321   548        0       339
interp_top (own logic)  1          1562   3          4       70957
config_sync             1          1275   806        0       275
ring_node               1          1119   360        0       192
pixel_buffer            4          780    252        0       125
frame_sequencer         1          773    236        0       128
vector_read_arbiter     1          129    41         0       22
reset_sync              2          6      4          0       2
total                              18179  6561       6       80623
======================  =========  =====  =========  ======  ==========
