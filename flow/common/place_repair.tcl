# Setup repair at placement, so that the placed design is timed as the tree will first see it.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
