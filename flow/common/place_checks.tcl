# Fails a placed design on an unconstrained endpoint or other timing setup fault, an illegal macro or a supply pin
# that reaches no grid.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures 0

# TIMING SETUP
set report $::env(CHECK_REPORT)
check_setup -verbose > $report
set handle [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\[|^\s*$}]
close $handle
set text [join $lines \n]
if {$text ne ""} {
    puts "FAIL timing setup: [join [lmap line [lrange $lines 0 8] { string trim $line }] { }]"
    incr failures
} else {
    puts "PASS timing setup: every endpoint constrained, every register clocked, no loop"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is [$macro getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend illegal "$name off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
if {[llength $illegal]} {
    puts "FAIL macros: [join [lrange $illegal 0 9] {; }]"
    incr failures
} else {
    puts "PASS macros: [llength $macros] placed and fixed inside the core, on grid, without overlap"
}

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
foreach supply {VDD VSS} {
    if {[catch { check_power_grid -net $supply } message]} { lappend open "$supply grid: $message" }
}
if {[llength $open]} {
    puts "FAIL supplies: [llength $open] unconnected, such as [join [lrange $open 0 4] {, }]"
    incr failures
} else {
    puts "PASS supplies: every supply pin on its net, and both grids connected"
}

if {$failures} { exit 1 }
