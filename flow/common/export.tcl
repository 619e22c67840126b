# Writes a saved stage as DEF and as a netlist without taps, for the checks that read neither database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_STAGE).odb $::env(EXPORT_STAGE).sdc
write_def $::env(EXPORT_PREFIX).def
write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_PREFIX).v
