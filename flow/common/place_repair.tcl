# Setup repair at placement, so that the placed design is timed as the tree will first see it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# SPARE CELLS
# Fixed where legalisation put them, so that no later step moves them
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
utl::info FLW 963 "spare cells: $fixed fixed"
