# Timing of a saved stage at the slow corner for setup and the fast corner for hold, with ideal clocks before the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) $::env(TIMING_SDC)
estimate_parasitics -placement
set out $::env(TIMING_REPORT)

set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set tns [total_negative_slack -max -corner slow]
set summary [open $out.summary w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $setup $tns $hold]
close $summary

report_checks -corner slow -path_delay max -group_path_count 200 -format end > $out.setup_ends
report_checks -corner slow -path_delay max -group_path_count 25 -fields {slew capacitance fanout} -digits 1 > $out.setup_paths
report_checks -corner fast -path_delay min -group_path_count 25 -digits 1 > $out.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical
check_setup -verbose > $out.check_setup
