# SCAN ORDER
# The chains were stitched by location before the tree; now that the leaves are known, order them by leaf.
source [file join [file dirname [info script]] scan_order.tcl]

# The port budgets count from the tree's mean arrival, which exists only now: read the constraints again, then repair.
set ::clock_tree_built 1
set shift [expr {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""}]
if {$shift} {
    # The first mode named takes over the flow's scenes and drops their constraints, which are read again below.
    set_mode func
}
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper

# SHIFT MODE HOLD
# Scan shift holds scan enable high, which the functional constraints hold low, so its hold paths get a scene of
# their own at the fast corner.
if {$shift} {
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    set_mode func
}

# PORT BUFFERS
# Repair can take out an input's port buffer and leave the port on logic; each such input gets one again, which
# later repairs keep.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    incr count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -quiet [$net getName]] -location $location \
        -buffer_name port_input_$count -net_name port_input_${count}_net
    set_dont_touch [get_cells port_input_$count]
}
utl::info FLW 931 "port buffers: $count inputs buffered again"

detailed_placement
check_placement
