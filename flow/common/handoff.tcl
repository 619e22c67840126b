# A routed level's netlists and one mode's constraints as the timer reads them, for chip integration.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HANDOFF_DB) $::env(HANDOFF_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set design $::env(DESIGN_NAME)
set dir $::env(HANDOFF_DIR)

# NETLISTS
if {[info exists ::env(HANDOFF_NETLISTS)] && $::env(HANDOFF_NETLISTS)} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $dir/$design.v
    write_verilog -include_pwr_gnd $dir/${design}_power.v
}

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, so the constraints are read again on the extracted wires and
# written with each budget's reference pin.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(HANDOFF_SDC)
write_sdc -no_timestamp $dir/${design}_$::env(HANDOFF_MODE).sdc
