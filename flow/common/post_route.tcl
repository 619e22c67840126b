# Detailed routing again while the router leaves violations. Before each further call the wires of the signal nets
# named in the violations are taken out, so that the router lays them anew along their guides instead of starting
# from the same knot. Up to ROUTE_RETRIES calls; the stage fails after them if violations remain, since extraction
# refuses shorts.
proc ::violation_nets {report} {
    set file [open $report]
    set names {}
    foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $file]] { lappend names $name }
    close $file
    return [lsort -unique $names]
}
proc ::route_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set retries [expr {[info exists ::env(ROUTE_RETRIES)] ? $::env(ROUTE_RETRIES) : 2}]
for {set call 1} {$call <= $retries} {incr call} {
    set left [::route_violations $report]
    if {$left == 0} break
    set cleared {}
    foreach name [::violation_nets $report] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend cleared $name
    }
    utl::info FLW 950 "detailed routing left $left violations; call [expr {$call + 1}] after taking out the wires of [llength $cleared] nets: $cleared"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
set left [::route_violations $report]
if {$left} { utl::error FLW 951 "detailed routing left $left violations after $retries further calls" }
utl::info FLW 952 "detailed routing: no violations"
