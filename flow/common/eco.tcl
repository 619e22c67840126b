# Hold repair on the routed database with extracted wires. The repairs at the tree and at global routing go by
# estimates, which put the clock some ps earlier at a few registers than extraction does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
remove_fillers
set margin $::env(ECO_HOLD_MARGIN)

proc extracted_timing {} {
    set ::env(PARASITICS) extract
    source [file join [file dirname [info script]] parasitics.tcl]
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC)
}

proc hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $misses
}

# ROUNDS
# One buffer at the fast corner gives about 10 ps, so each end gets enough of them to reach the margin; ends that
# still miss it on the new wires take another round.
set step 10.0
set count 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extracted_timing
    set misses [hold_misses $margin]
    utl::info FLW 940 [format "eco round %d: hold %.1f ps at the fast corner, %d ends under the %s ps margin, setup %.1f ps" \
        $round [worst_slack -min -corner fast] [llength $misses] $margin [worst_slack -max -corner slow]]
    if {![llength $misses]} break

    global_route -start_incremental
    foreach miss $misses {
        lassign $miss pin slack
        set buffers [expr {int(ceil(($margin - $slack) / $step))}]
        for {set i 0} {$i < $buffers} {incr i} {
            set name eco_hold_[incr count]
            insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
        }
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}
utl::info FLW 941 "eco: $count hold buffers in all"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
