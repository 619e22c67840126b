# Parasitics of a saved stage: estimates from placement or global routes, or extraction once it is routed.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -$parasitics
}
