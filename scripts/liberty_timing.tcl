# FAILURES
proc stop {what} {
    puts "FAIL $what"
    exit 1
}

# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { stop "$name is not set" }
    return $default
}

# LIBERTY_SIDE layout times the routed level from its netlist and extracted wires, and model times its timing model
# alone in a wrapper with the same ports. Both sides time the ports of LIBERTY_PORTS (clock:pattern ...) with the
# same clocks, no uncertainty, no port delay, ideal input edges and the same load, so that each port's worst slack is
# the figure that the model must repeat.
set side [setting LIBERTY_SIDE]
set design [setting LIBERTY_DESIGN]
set netlist [setting LIBERTY_NETLIST]
set out [setting LIBERTY_REPORT]
set groups [setting LIBERTY_PORTS]
set load [setting LIBERTY_LOAD_FF 4]
set libraries [setting LIBERTY_LIBS]
if {$side ni {layout model}} { stop "LIBERTY_SIDE is $side, not layout or model" }
foreach file [concat $libraries [list $netlist]] {
    if {![file exists $file]} { stop "$file is missing" }
}

# LIBRARIES AND NETLIST
foreach library $libraries { read_liberty $library }
if {$side eq "layout"} {
    set spef [setting LIBERTY_SPEF]
    set constraints [setting LIBERTY_SDC]
    foreach file [list $spef $constraints] {
        if {![file exists $file]} { stop "$file is missing" }
    }
    read_verilog $netlist
    link_design $design
    read_spef $spef
} else {
    set model [setting LIBERTY_MODEL]
    if {![file exists $model]} { stop "$model is missing" }
    read_liberty $model
    # The wrapper takes the port declarations of the level's netlist and instantiates the model once.
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {![regexp -indices "module $design\\s*\\((\[^)\]*)\\);" $text header names]} { stop "no module $design in $netlist" }
    set ports [lmap name [split [string range $text {*}$names] ,] { string trim $name }]
    set lines {}
    foreach line [split [string range $text [lindex $header 1]+1 end] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(input|output)\s} $line]} break
        lappend lines [string trim $line]
    }
    if {[llength $lines] != [llength $ports]} { stop "$netlist declares [llength $lines] of the [llength $ports] ports of $design" }
    set wrapper [file rootname $out]_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module liberty_model ([join $ports {, }]);"
    puts $handle [join $lines \n]
    puts $handle "  $design u_model ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design liberty_model
    if {[llength [get_cells -quiet u_model]] != 1 || [get_property [get_cells u_model] ref_name] ne $design} {
        stop "the wrapper did not link the model of $design"
    }
}

# A driver without parasitics passes only where its net reaches no other pin.
if {$side eq "layout"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { stop "report_parasitic_annotation gave no count" }
    set loaded 0
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} continue
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} { incr loaded }
    }
    if {$loaded} { stop "$loaded loaded drivers without parasitics" }
}

# CONSTRAINTS
# The layout keeps its constraints but for the port budgets, drivers and loads: clocks, case analysis, derates and
# exceptions, as the model was written. The model side has its clocks from the layout side's report.
if {$side eq "layout"} {
    set handle [open $constraints]
    set kept [lmap line [split [read $handle] \n] {
        if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load)\s} $line]} continue
        set line
    }]
    close $handle
    set measured [file rootname $out].sdc
    set handle [open $measured w]
    puts $handle [join $kept \n]
    close $handle
    set ::clock_tree_built 1
    read_sdc $measured
    # Design-wide derates apply to the model's delays in the chip as they do here, so the model side sets them too.
    set derates [lmap line $kept {
        if {![regexp {^\s*set_timing_derate\s} $line] || [string first {[} $line] >= 0} continue
        lrange [string trim $line] 1 end
    }]
    set clocks {}
    foreach clock [all_clocks] {
        set sources [get_full_name [get_property $clock sources]]
        lappend clocks [list [get_name $clock] [get_property $clock period] $sources]
    }
} else {
    set layout_report [setting LIBERTY_LAYOUT_REPORT]
    if {![file exists $layout_report]} { stop "the layout's report $layout_report is missing" }
    set handle [open $layout_report]
    set clocks {}
    set derates {}
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "clock"} { lappend clocks [lrange $line 1 3] }
        if {[lindex $line 0] eq "derate"} { lappend derates [lrange $line 1 end] }
    }
    close $handle
    if {![llength $clocks]} { stop "the layout's report names no clock" }
    foreach clock $clocks {
        lassign $clock name period source
        create_clock -name $name -period $period [get_ports $source]
    }
    foreach derate $derates { set_timing_derate {*}$derate }
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set measured_ports {}
foreach group $groups {
    lassign [split $group :] clock pattern
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { stop "no port matches $pattern" }
    foreach port $ports {
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
            set_input_transition 0 $port
        } else {
            set_output_delay 0 -clock $clock $port
            set_load $load $port
        }
        lappend measured_ports [list $port $clock $direction]
    }
}

# Names are written bare, one row a line, since a Tcl list would brace those with brackets.
proc row {args} { join $args " " }
proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    format %.2f $value
}

# PORTS
# With no port delay an input's setup figure is the period less its slack and its hold figure the negated hold slack;
# an output's slacks give its latest and earliest clock-to-output.
set handle [open $out w]
puts $handle [row side $side $design]
foreach clock $clocks { puts $handle [row clock {*}$clock] }
foreach derate $derates { puts $handle [row derate {*}$derate] }
set periods {}
foreach clock $clocks { dict set periods [lindex $clock 0] [lindex $clock 1] }
foreach entry $measured_ports {
    lassign $entry port clock direction
    set period [dict get $periods $clock]
    set late [figure [get_property $port slack_max]]
    set early [figure [get_property $port slack_min]]
    set first [expr {$late eq "none" ? "none" : $period - $late}]
    if {$direction eq "input"} {
        set second [expr {$early eq "none" ? "none" : -$early}]
    } else {
        set second $early
    }
    puts $handle [row port [get_full_name $port] $clock $direction [figure $first] [figure $second]]
}

# CLOCK INSERTION
# The model's clock tree paths leave the derates out, as the chip adds its own, and count the tree inside hardened
# blocks from their own models.
if {$side eq "layout"} {
    unset_timing_derate
    foreach clock $clocks {
        lassign $clock name period source
        with_output_to_variable text { report_clock_latency -include_internal_latency -clock $name -digits 3 }
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
            stop "no latency of $name in the clock latency report"
        }
        puts $handle [row insertion $source [figure $early] [figure $late]]
    }

    # Arrival at the registers that launch or capture each port group, without derates, and their spread, for the
    # integration notes. A hardened block's registers count from its clock pin.
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    foreach group $groups {
        lassign [split $group :] clock pattern
        set registers {}
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                set ends [get_fanout -from $port -endpoints_only -flat]
            } else {
                set ends [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $ends {
                set instance [get_full_name [get_cells -quiet -of_objects $pin]]
                if {[dict exists $clock_pins $instance]} {
                    dict set registers $instance [dict get $clock_pins $instance]
                }
            }
        }
        set middle {}
        set early {}
        set late {}
        dict for {name pin} $registers {
            set min [get_property $pin arrival_min_rise]
            set max [get_property $pin arrival_max_rise]
            if {![string is double -strict $min] || ![string is double -strict $max] || $max > 1e6} continue
            lappend early $min
            lappend late $max
            lappend middle [expr {($min + $max) / 2}]
        }
        if {![llength $middle]} {
            puts $handle [row registers $pattern $clock 0 none none none]
            continue
        }
        puts $handle [row registers $pattern $clock [llength $middle] [figure [tcl::mathfunc::min {*}$early]] \
            [figure [tcl::mathfunc::max {*}$late]] [figure [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]]
    }
}
close $handle
puts "PASS $side timing of $design written to $out"
