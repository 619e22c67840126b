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

detailed_placement
check_placement
