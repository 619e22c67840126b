# Setup at the slow corner and hold at the fast one through the nets that the metal-only change made, on
# extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::env(PARASITICS) extract
source $::env(PROJECT_FLOW)/parasitics.tcl
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

set report [open $::env(METAL_TIMING_REPORT) w]
foreach name $::env(METAL_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        utl::error FLW 976 "metal timing: no net $name"
    }
    set setup [find_timing_paths -through $net -path_delay max -corner slow]
    set hold [find_timing_paths -through $net -path_delay min -corner fast]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
        utl::error FLW 977 "metal timing: no path through $name"
    }
    set line [format "%-24s setup %.1f ps, hold %.1f ps" $name \
        [get_property [lindex $setup 0] slack] \
        [get_property [lindex $hold 0] slack]]
    puts $line
    puts $report $line
    report_checks -through $net -path_delay max -corner slow -digits 1 >> $::env(METAL_TIMING_REPORT).paths
    report_checks -through $net -path_delay min -corner fast -digits 1 >> $::env(METAL_TIMING_REPORT).paths
}
close $report
