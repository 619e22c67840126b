# Timing of a saved stage at the slow corner for setup and the fast corner for hold, with ideal clocks before the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) $::env(TIMING_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
# Past the tree the level's constraints are read again on these wires, as sign-off reads them.
if {[info exists ::env(TIMING_CONSTRAINTS)]} {
    set ::clock_tree_built 1
    source $::env(TIMING_CONSTRAINTS)
}
set out $::env(TIMING_REPORT)

set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set tns [total_negative_slack -max -corner slow]
set summary [open $out.summary w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $setup $tns $hold]
close $summary
report_clock_latency -corner slow -clock [all_clocks] > $out.latency

report_checks -corner slow -path_delay max -group_path_count 200 -format end > $out.setup_ends
report_checks -corner slow -path_delay max -group_path_count 25 -fields {slew capacitance fanout} -digits 1 > $out.setup_paths
report_checks -corner fast -path_delay min -group_path_count 25 -digits 1 > $out.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical
check_setup -verbose > $out.check_setup
