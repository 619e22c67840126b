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

# SLEW AND PORT BUFFERS
# Pins over the slew limit get a buffer of their own on their net. Repairs after the clock tree can take away the
# buffer behind an input port, which then meets logic directly; such a port gets its buffer again.
proc slew_violators {} {
    # The functional constraints hold the scan enable constant, which leaves its nets without a slew; it still
    # switches in test, and sign-off reads its slew in every mode.
    unset_case_analysis [get_ports -quiet {scan_en test_mode}]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] && [get_property $pin direction] eq "input"} { lappend pins [get_full_name $pin] }
    }
    return [lsort -unique $pins]
}

proc bare_inputs {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set bare {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $bterm
                break
            }
        }
    }
    return $bare
}

extracted_timing
set slow_pins [slew_violators]
set bare [bare_inputs]
utl::info FLW 942 "eco: [llength $slow_pins] pins over the slew limit, [llength $bare] input ports without a buffer"
if {[llength $slow_pins] || [llength $bare]} {
    global_route -start_incremental
    set by_net [dict create]
    foreach pin $slow_pins {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set added 0
    dict for {net pins} $by_net {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getBBox]
            set x [expr {$x + [$box xCenter] / 1000.0}]
            set y [expr {$y + [$box yCenter] / 1000.0}]
        }
        set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
        set name eco_slew_[incr added]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] -location $location \
            -buffer_name $name -net_name ${name}_net
        utl::info FLW 943 "eco: $name drives [llength $pins] pins of $net"
    }
    foreach bterm $bare {
        set box [$bterm getBBox]
        set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
        set name eco_port_[incr added]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -quiet [[$bterm getNet] getName]] \
            -location $location -buffer_name $name -net_name ${name}_net
        set_dont_touch [get_cells $name]
        utl::info FLW 943 "eco: $name behind port [$bterm getName]"
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
    extracted_timing
    set hold [worst_slack -min -corner fast]
    set setup [worst_slack -max -corner slow]
    utl::info FLW 944 [format "eco: %d pins over the slew limit after the buffers, hold %.1f ps, setup %.1f ps" \
        [llength [slew_violators]] $hold $setup]
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
