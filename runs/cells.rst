Cells by unit
=============

Written by make cell-table from the synthesis reports of cells by module, RTL 5a47aea.
Registers count flops before the scan swap; area is cell area in um2, macros included.

Stripe
------

=========================  =========  =====  =========  ======  ==========
unit                       instances  cells  registers  macros  area (um2)
=========================  =========  =====  =========  ======  ==========
reference_cache            2          11613  5454       16      13350
address_generator          1          4659   2147       0       942
tile_prefetcher            1          4410   714        0       609
bilinear_filter            2          2929   238        0       385
occlusion_classifier       1          2057   560        0       320
pixel_output               1          1788   1000       0       389
vector_window              1          1572   756        0       308
pixel_blend                1          1471   443        0       233
interp_stripe (own logic)  1          618    97         0       64
position_sequencer         1          367    135        0       60
clock_gate                 2          2      0          0       1
total                                 31486  11544      16      16661
=========================  =========  =====  =========  ======  ==========

Top
---

The four stripes are black boxes here and count as macros.

======================  =========  =====  =========  ======  ==========
unit                    instances  cells  registers  macros  area (um2)
======================  =========  =====  =========  ======  ==========
vector_row_buffer       2          4511   2354       2       7648
axi_read_master         1          2942   824        0       476
read_return             1          2751   1133       0       458
vector_feed             4          2342   548        0       341
interp_top (own logic)  1          1564   3          4       71148
config_sync             1          1280   806        0       275
ring_node               1          1119   360        0       192
frame_sequencer         1          784    236        0       128
pixel_buffer            4          780    252        0       125
vector_read_arbiter     1          127    41         0       22
reset_sync              2          6      4          0       2
total                              18206  6561       6       80815
======================  =========  =====  =========  ======  ==========
