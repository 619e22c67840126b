# FAILURES
proc stop {what} {
    puts "FAIL $what"
    exit 1
}

# SETTINGS
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    return $::env($name)
}

# IR_STRIPE_LOAD feed draws each stripe's current at its feed points, centre leaves it on the stripe's own pins.
set project [file dirname [file dirname [file normalize [info script]]]]
set net_name [setting IR_NET]
set database [setting IR_TOP_DB]
set top_power [setting IR_TOP_POWER]
set top_sources [setting IR_TOP_SOURCES]
set stripe_loads [setting IR_STRIPE_LOADS]
set stripe_report [setting IR_STRIPE_REPORT]
set supply [setting IR_SUPPLY_V]
set load_mode [setting IR_STRIPE_LOAD]
set out [setting IR_REPORT]
if {$load_mode ni {feed centre}} { stop "IR_STRIPE_LOAD is $load_mode, not feed or centre" }
foreach path [list $database $top_power $top_sources $stripe_loads $stripe_report] {
    if {![file exists $path]} { stop "$path is missing" }
}
set handle [open $stripe_report]
set stripe_text [read $handle]
close $handle
if {![regexp {"power_mw": ([\d.eE+-]+),} $stripe_text -> stripe_power_mw]} { stop "$stripe_report gives no power_mw" }
if {![regexp "\"name\": \"drop/$net_name\",\\s*\"status\": \"pass\",\\s*\"text\": \"(\[\\d.\]+) %" $stripe_text -> stripe_percent]} {
    stop "$stripe_report has no passed drop of $net_name"
}
file mkdir $out

# DATABASE AND RESISTANCES
# Sheet and cut resistances come from the platform's extraction settings, per um of its minimum width. The platform
# gives M8 and M9 none, so they take that of M7, which is above the extraction rules' values. No Liberty is read:
# the timer would then add its own power estimate to the cells it knows.
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { stop "no net $net_name in $database" }
set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rules [read $handle]
close $handle
foreach {-> kind layer kohms} [regexp -all -inline -- {set_layer_rc -(layer|via) (\w+) -resistance ([\d.eE+-]+)} $rules] {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} { stop "setRC.tcl names $layer, which the technology lacks" }
    if {$kind eq "layer"} {
        $object setResistance [expr {$kohms * 1000 * [$object getWidth] / double($units)}]
    } else {
        $object setResistance [expr {$kohms * 1000}]
    }
}
set sheet [[$tech findLayer M7] getResistance]
if {$sheet <= 0} { stop "setRC.tcl gives M7 no resistance" }
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance $sheet }
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# THE TOP'S OWN CELLS
# Instances are powered by object, since a name is read as a pattern that also takes the stripes' own buffers.
# Each memory gets the specification's macro power on top of its Liberty figure.
set limits [read [set handle [open $project/signoff/interp_top.limits.toml]]]
close $handle
if {![regexp {macro_mw = \{([^\}]*)\}} $limits -> listed]} { stop "the top's limits give no macro_mw" }
set macro_watts {}
foreach {-> macro milliwatts} [regexp -all -inline {(\w+) = ([\d.]+)} $listed] { dict set macro_watts $macro [expr {$milliwatts / 1000.0}] }
set handle [open $top_power]
gets $handle
set powered 0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { stop "instance $name of $top_power is not in the database" }
    set cell [[$inst getMaster] getName]
    if {$cell eq "interp_stripe"} continue
    if {[dict exists $macro_watts $cell]} { set total [expr {$total + [dict get $macro_watts $cell]}] }
    psm::set_inst_power $inst [sta::cmd_scene] $total
    incr powered
}
close $handle
if {!$powered} { stop "$top_power gives no instance a power" }

# STRIPE LOADS
# Each load of the stripe's own run is drawn at the nearest via stack of this net that lands on that copy's M6, by a
# load cell with one small M6 pin there; the copies stand at a pitch that is no multiple of the strap pitch.
set loads {}
set handle [open $stripe_loads]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] load_net x y watts
    if {$load_net eq $net_name} { lappend loads [list $x $y $watts] }
}
close $handle
if {![llength $loads]} { stop "$stripe_loads has no load on $net_name" }
set stripe_watts [expr {$stripe_power_mw / 1000.0}]

set stripes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "interp_stripe" ? $inst : [continue]} }]
if {![llength $stripes]} { stop "no interp_stripe instance in $database" }
set summary {}

# The timer cannot take a master made in this session, so the load cells are placed and written to a database
# first, and a second session of this script analyses that database.
if {$load_mode eq "feed" && ![info exists ::env(IR_PLACED_LOADS)]} {
    set library [odb::dbLib_create [ord::get_db] ir_loads $tech]
    set master [odb::dbMaster_create $library ir_load]
    $master setWidth 1
    $master setHeight 1
    $master setType BLOCK
    set terminal [odb::dbMTerm_create $master $net_name INOUT [$net getSigType]]
    set pin [odb::dbMPin_create $terminal]
    odb::dbBox_create $pin [$tech findLayer M6] -16 -16 16 16
    $master setFrozen

    set vias {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "M6"} { lappend vias [$box getViaXY] }
        }
    }

    set placed [open $out/${net_name}_feed.loads.tsv w]
    foreach stripe $stripes {
        set name [string map {\\ {}} [$stripe getName]]
        if {[$stripe getOrient] ne "R0"} { stop "$name is placed [$stripe getOrient]; the loads assume it upright" }
        set bounds [$stripe getBBox]
        set origin_x [$bounds xMin]
        set origin_y [$bounds yMin]
        set stacks [lmap point $vias {
            lassign $point x y
            expr {$x >= [$bounds xMin] && $x <= [$bounds xMax] && $y >= [$bounds yMin] && $y <= [$bounds yMax] ? $point : [continue]}
        }]
        set drawn [dict create]
        foreach load $loads {
            lassign $load x y watts
            set load_x [expr {$origin_x + round($x * $units)}]
            set load_y [expr {$origin_y + round($y * $units)}]
            set best ""
            set distance inf
            foreach stack $stacks {
                set d [expr {hypot([lindex $stack 0] - $load_x, [lindex $stack 1] - $load_y)}]
                if {$d < $distance} { set distance $d; set best $stack }
            }
            if {$best eq ""} continue
            set before [expr {[dict exists $drawn $best] ? [dict get $drawn $best] : 0.0}]
            dict set drawn $best [expr {$before + $watts}]
        }
        set index 0
        dict for {stack watts} $drawn {
            set load [odb::dbInst_create $block $master "ir_load_${net_name}_[$stripe getId]_[incr index]"]
            $load setLocation [expr {[lindex $stack 0] - 16}] [expr {[lindex $stack 1] - 16}]
            $load setPlacementStatus FIRM
            [$load findITerm $net_name] connect $net
            puts $placed "[$load getName]\t$name\t$watts"
        }
        if {!$index} { puts $placed "-\t$name\t0" }
    }
    close $placed
    write_db $out/${net_name}_feed.odb
    set ::env(IR_TOP_DB) $out/${net_name}_feed.odb
    set ::env(IR_PLACED_LOADS) $out/${net_name}_feed.loads.tsv
    exit [catch {exec openroad -no_splash -no_init -threads 1 -exit [info script] >@ stdout 2>@ stderr}]
}

# Every stripe must draw its own run's power, and none may be left without a load.
set drawn [dict create]
if {$load_mode eq "feed"} {
    set handle [open $::env(IR_PLACED_LOADS)]
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] load_name stripe_name watts
        dict lappend drawn $stripe_name $watts
        if {$load_name eq "-"} continue
        set load [$block findInst $load_name]
        if {$load eq "NULL"} { stop "load cell $load_name is not in the database" }
        psm::set_inst_power $load [sta::cmd_scene] $watts
    }
    close $handle
}
foreach stripe $stripes {
    set name [string map {\\ {}} [$stripe getName]]
    if {$load_mode eq "centre"} {
        psm::set_inst_power $stripe [sta::cmd_scene] $stripe_watts
        lappend summary "$name: [format %.2f $stripe_power_mw] mW on its own pins"
        continue
    }
    psm::set_inst_power $stripe [sta::cmd_scene] 0.0
    set watts [expr {[dict exists $drawn $name] ? [dict get $drawn $name] : {}}]
    set total [tcl::mathop::+ 0.0 {*}$watts]
    if {$total <= 0} { stop "$name has no load on $net_name" }
    if {abs($total - $stripe_watts) > 1e-3 * $stripe_watts} {
        stop [format "%s draws %.2f mW on %s, its own run %.2f mW" $name [expr {$total * 1000}] $net_name $stripe_power_mw]
    }
    lappend summary [format "%s: %.2f mW at %d via stacks" $name [expr {$total * 1000}] [llength $watts]]
}

# SOURCES
# The net is fed at the points under the chip's bumps, so its pins become plain wires and the points become its pin.
set text [read [set handle [open $top_sources]]]
close $handle
if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> listed]} { stop "$top_sources has no sources.$net_name" }
set points [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $listed]
if {![llength $points]} { stop "$top_sources lists no point of $net_name" }
# Each point is a square as wide as the strap under it.
set straps {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia]} { lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}
set squares {}
foreach {-> layer x y} $points {
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set half ""
    foreach strap $straps {
        lassign $strap strap_layer x1 y1 x2 y2
        if {$strap_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
            break
        }
    }
    if {$half eq ""} { stop "source point ($x, $y) on $layer lies on no strap of $net_name" }
    lappend squares [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach old [$port getBPins] {
        foreach box [$old getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $old
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set source [odb::dbBPin_create $port]
foreach square $squares {
    odb::dbBox_create $source [$tech findLayer [lindex $square 0]] {*}[lrange $square 1 end]
}
$source setPlacementStatus FIRM

# ANALYSIS
set stem $out/${net_name}_$load_mode
file delete -force $stem.voltage.csv $stem.current.csv
analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv

# The worst drop is read from the node voltages that the analysis writes.
if {![file exists $stem.voltage.csv]} { stop "the drop analysis of $net_name wrote no voltages" }
set handle [open $stem.voltage.csv]
gets $handle
set worst ""
set where ""
while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} { stop "unread line in $stem.voltage.csv: $line" }
    set drop [expr {[$net getSigType] eq "GROUND" ? $volts : $supply - $volts}]
    if {$worst eq "" || $drop > $worst} { set worst $drop; set where [lrange $fields 0 4] }
}
close $handle
if {$worst eq ""} { stop "$stem.voltage.csv holds no node" }
set drop $worst
set percent [expr {100.0 * $drop / $supply}]
lappend summary "worst at [join $where { }]"
# LEVELS ADDED UP
# The stripe's share, the top's share and the 3% per rail that they add up to, against the stripe's own run.
proc limit {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {ir_drop_pct = ([\d.]+)} $text -> value]} { stop "$path gives no ir_drop_pct" }
    return $value
}
set stripe_limit [limit $project/signoff/interp_stripe.limits.toml]
set top_limit [limit $project/signoff/interp_top.limits.toml]
set sum [expr {$stripe_percent + $percent}]
lappend summary [format "%s: stripe %.3f%% of %s%%, top %.3f%% of %s%%, sum %.3f%% of %s%%" $net_name \
    $stripe_percent $stripe_limit $percent $top_limit $sum [expr {$stripe_limit + $top_limit}]]
set failures {}
if {$percent > $top_limit} { lappend failures [format "the top's drop of %s is %.3f%%, over its %s%%" $net_name $percent $top_limit] }
if {$sum > $stripe_limit + $top_limit} { lappend failures [format "the levels' drops of %s add up to %.3f%%" $net_name $sum] }

set handle [open $stem.summary w]
puts $handle [join $summary \n]
puts $handle [format "top_ir_drop_pct_%s_%s %.3f" $net_name $load_mode $percent]
puts $handle [format "top_ir_drop_mv_%s_%s %.2f" $net_name $load_mode [expr {$drop * 1000}]]
puts $handle [format "levels_ir_drop_pct_%s_%s %.3f" $net_name $load_mode $sum]
close $handle
puts [join $summary \n]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts [format "PASS top drop of %s with stripe loads at %s: %.3f%% (%.2f mV)" $net_name $load_mode $percent [expr {$drop * 1000}]]
