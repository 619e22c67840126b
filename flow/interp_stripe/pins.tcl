source [file join [file dirname [info script]] .. common pin_groups.tcl]

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
set centre [expr {$width / 2}]

# CLOCK
# The clock enters at the north edge centre, above the logic column between the caches.
# The pin stands on the M5 track nearest the centre, or the router leaves it off the grid.
set track [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $track [expr {[$die dy] / 1000.0}]] -pin_size {0.024 0.192}

# NORTH EDGE
# Vectors, reset and scan sit over the previous-frame cache, tile returns straddle the clock so that both
# landing buffers are equally near, and requests, frame control and configuration sit over the current-frame cache.
# They stand one every five M5 tracks (0.24 um), 18 um in all: the top's vector buses run along its north strip
# and come down to these pins, and packed at the least spacing into 7 um they overflowed the strip's horizontal
# tracks above each stripe's north-west corner.
set vectors [ports_in_order {rst_n test_mode scan_en scan_in* scan_out* vec_valid vec_ready vec_fwd* vec_bwd*}]
set track [expr {0.012 + round((2.0 - 0.012) / 0.048) * 0.048}]
foreach port $vectors {
    place_pin -pin_name $port -layer M5 -location [list $track [expr {[$die dy] / 1000.0}]] -pin_size {0.024 0.192}
    set track [expr {$track + 0.24}]
}
if {$track > $centre - 26} { utl::error FLW 906 "[llength $vectors] vector and scan pins reach x = $track um, past [expr {$centre - 26}] um" }
set returns [ports_in_order {rd_ret_valid rd_ret_frame rd_ret_data*}]
set half [expr {[llength $returns] / 2}]
set_io_pin_constraint -group -order -pin_names [lrange $returns 0 $half-1] -region top:[expr {$centre - 24}]-[expr {$centre - 0.5}]
set_io_pin_constraint -group -order -pin_names [lrange $returns $half end] -region top:[expr {$centre + 0.5}]-[expr {$centre + 24}]
edge_group top [expr {$centre + 26}] [expr {$width - 2}] {rd_ret_credit* rd_req_* frame_* cfg_*}

# SOUTH EDGE
edge_group bottom [expr {$centre - 10}] [expr {$centre + 10}] {pix_valid pix_ready pix_data*}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# CUTS AT THE PIN EDGES
# The block keeps its vias 0.1 um clear of the north and south edges. Its abstract carries no cuts, so the top's
# router could otherwise set a via just outside the edge beside one of them.
set block [ord::get_db_block]
set clear [ord::microns_to_dbu 0.1]
foreach name {V4 V5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer 0 0 [$die xMax] $clear
    odb::dbObstruction_create $block $layer 0 [expr {[$die yMax] - $clear}] [$die xMax] [$die yMax]
}
