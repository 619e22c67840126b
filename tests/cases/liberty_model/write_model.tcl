# The case block's timing model, from its constraints and any lines of CASE_EXTRA_SDC read after them.
foreach library $::env(CASE_LIBS) { read_liberty $library }
set here [file dirname [file normalize [info script]]]
read_verilog $here/liberty_case.v
link_design liberty_case
read_spef $here/liberty_case.spef
read_sdc $here/liberty_case.sdc
if {[info exists ::env(CASE_EXTRA_SDC)] && $::env(CASE_EXTRA_SDC) ne ""} { read_sdc $::env(CASE_EXTRA_SDC) }
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(CASE_MODEL)
