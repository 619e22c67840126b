# Parasitics of a saved stage: estimates from placement or global routes, or extraction once it is routed.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # The timer sees an extraction only once it is read back from a SPEF, and until then times every net without
    # wires.
    set extracted [file join $::env(RESULTS_DIR) extracted.spef]
    write_spef $extracted
    read_spef $extracted
} else {
    estimate_parasitics -$parasitics
}
