# The port budgets count from the tree's mean arrival, which exists only now: read the constraints again, then repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
