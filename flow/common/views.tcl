# One corner's timing view of a block and, with the slow corner, its abstract. Each corner needs a session of its
# own, since a view written with several corners loaded takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
# Once the tree stands, the constraints time the ports from its mean arrival.
set ::clock_tree_built [expr {[info exists ::env(VIEWS_TREE)] && $::env(VIEWS_TREE)}]
load_design $::env(VIEWS_DB) $::env(VIEWS_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$parasitics eq "extract"} {
    write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
# Busy layers are closed over the block but kept as drawn, unmerged, within 0.5 um of its edge, so that the top's router
# can reach the pins past the block's own wires without routing along the edge inside it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 0 -edge_detail 0.5 $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
