source [file join [file dirname [info script]] .. common pin_groups.tcl]

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
set centre [expr {$width / 2}]

# NORTH EDGE
# The read port sits at the centre of the north strip, requests west of the return data. The return store below
# is laid out bit by bit along the strip, so the read data pins are spread over 127 um, one every ten M5 tracks
# (0.48 um), rather than packed at the least spacing: packed into 25 um, all the data wires fanned out
# sideways from that one stretch and overflowed the strip's horizontal tracks at its ends.
edge_group top [expr {$centre - 80}] [expr {$centre - 52}] {axi_arvalid axi_arready axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst*}
set returns [ports_in_order {axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*}]
set track [expr {0.012 + round(($centre - 50 - 0.012) / 0.048) * 0.048}]
foreach port $returns {
    place_pin -pin_name $port -layer M5 -location [list $track [expr {[$die dy] / 1000.0}]] -pin_size {0.024 0.192}
    set track [expr {$track + 0.48}]
}

# SOUTH EDGE
# Each pixel stream leaves below the centre of its stripe.
set stripe_width [expr {[[[ord::get_db] findMaster interp_stripe] getWidth] / 1000.0}]
for {set stripe 0} {$stripe < 4} {incr stripe} {
    set middle [expr {$::env(STRIPE_X0) + $stripe * $::env(STRIPE_PITCH) + $stripe_width / 2}]
    edge_group bottom [expr {$middle - 10}] [expr {$middle + 10}] [list pix${stripe}_valid pix${stripe}_ready pix${stripe}_data*]
}

# WEST EDGE
# The clock, resets, ring and frame sync enter beside the north strip, where the clock trunk runs east; scan
# enters below the vector memories.
# On the M4 track nearest 275 um, or the router leaves the pin off the grid.
place_pin -pin_name clk -layer M4 -location {0 274.956} -pin_size {0.192 0.024}
edge_group left 255 271 {rst_n ring_clk ring_rst_n frame_sync}
edge_group left 279 295 {ring_in_* ring_out_*}
edge_group left 4 76 {test_mode scan_en scan_in* scan_out*}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
