# One corner's timing view of a placed block and, with the slow corner, its abstract. Each corner needs a session of
# its own, since a view written with several corners loaded takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEWS_DB) $::env(VIEWS_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
