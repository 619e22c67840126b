# FAILURES
set failures {}
proc fail {what} {
    lappend ::failures $what
    puts "FAIL $what"
}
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

# FLAT_LEVEL flat times the top with its stripes as netlists, and interp_stripe or interp_top measures one level's tree.
set project [file dirname [file dirname [file normalize [info script]]]]
set level [setting FLAT_LEVEL flat]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_REPORT]
set latency_cap [setting FLAT_LATENCY_CAP_PS 600]
set skew_cap [setting FLAT_SKEW_CAP_PS 100]
set copies [setting FLAT_INSTANCES {g_stripe[0].u_stripe g_stripe[1].u_stripe g_stripe[2].u_stripe g_stripe[3].u_stripe}]
set prefix [dict get {flat flat interp_stripe stripe interp_top top} $level]
set tag ${prefix}_${mode}_$corner
file mkdir $out

# INPUTS
# The level's exported netlist is preferred, the flow's own is taken where it is missing.
proc level_file {dir design names} {
    set tried {}
    foreach name $names {
        foreach path [list $dir/$name $dir/flow/results/asap7/$design/base/6_$name] {
            if {[file exists $path]} { return $path }
            lappend tried $path
        }
    }
    stop "no [join $names { or }] for $design: tried [join $tried {, }]"
}
set design [expr {$level eq "interp_stripe" ? "interp_stripe" : "interp_top"}]
if {$level ne "interp_top"} {
    set stripe_dir [setting FLAT_STRIPE]
    set stripe_netlist [level_file $stripe_dir interp_stripe {final.v}]
    set stripe_spef [level_file $stripe_dir interp_stripe {final.spef}]
}
if {$level ne "interp_stripe"} {
    set top_dir [setting FLAT_TOP]
    set top_netlist [level_file $top_dir interp_top {final.v}]
    set top_spef [level_file $top_dir interp_top {final.spef}]
}
set constraints $project/constraints/$design/$mode.sdc
if {![file exists $constraints]} { stop "no constraints for $design in mode $mode: $constraints" }
set libraries [setting FLAT_LIBS]
foreach library $libraries {
    if {![file exists $library]} { stop "Liberty file $library is missing" }
}

# LIBRARIES AND NETLISTS
# Alone, the top reads the stripe's timing view of the corner from FLAT_LIBS.
foreach library $libraries { read_liberty $library }
if {$level ne "interp_top"} { read_verilog $stripe_netlist }
if {$level ne "interp_stripe"} { read_verilog $top_netlist }
link_design $design

# PARASITICS
if {$level eq "flat"} {
    set linked [lmap cell [get_cells -quiet -filter {ref_name == interp_stripe} *] { get_full_name $cell }]
    foreach copy $copies {
        if {$copy ni $linked} { stop "no stripe $copy to read parasitics for; the top has [join $linked {, }]" }
    }
    foreach copy $linked {
        if {$copy ni $copies} { fail "stripe $copy gets no parasitics" }
    }
}
# Where two stripe ports share one top net, the stripe's file has an entry for each and the timer sums them.
switch $level {
    interp_stripe { read_spef $stripe_spef }
    interp_top { read_spef $top_spef }
    flat {
        read_spef $top_spef
        foreach copy $copies {
            if {[catch {read_spef -path $copy $stripe_spef} message]} { stop "stripe parasitics for $copy: $message" }
        }
    }
}

# A driver without parasitics passes only where its net reaches no other pin, such as the memories' unused bits.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation gave no counts"
}
set loaded {}
foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} { stop "unannotated driver [string trim $line] not found in the design" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        lappend loaded [get_full_name $pin]
    }
}
set handle [open $out/$tag.annotation w]
puts $handle $annotation
close $handle
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers without parasitics, such as [join [lrange $loaded 0 2] {, }]"
}
if {$partial} { fail "$partial drivers with parasitics in part" }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $constraints
if {$level eq "flat"} {
    # The stripes' memories have a typical view only, so they keep the doubled derate of the stripe's constraints.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}
set_propagated_clock [all_clocks]

set summary {}
proc record {key value} {
    lappend ::summary [format "%s_%s_%s %.1f" $key $::mode $::corner $value]
}

# SLACK
# Each level's slack is left to its own sign-off, and flat timing adds the paths across the stripes' edges.
if {$level eq "flat"} {
    set hold [worst_slack -min]
    record flat_hold_wns_ps $hold
    record flat_hold_tns_ps [total_negative_slack -min]
    if {$hold < 0} { fail [format "hold slack %.1f ps in %s at the %s corner" $hold $mode $corner] }
    if {$corner eq "slow"} {
        set setup [worst_slack -max]
        record flat_setup_wns_ps $setup
        record flat_setup_tns_ps [total_negative_slack -max]
        if {$setup < 0} { fail [format "setup slack %.1f ps in %s at the slow corner" $setup $mode] }
    }

    proc worst_paths {side count} {
        set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        foreach path [lrange $paths 0 [expr {$count - 1}]] {
            puts [format "  %-5s %8.1f ps  %s -> %s" $side [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts "worst paths, $mode at the $corner corner"
    if {$corner eq "slow"} {
        worst_paths max 5
        report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out/$tag.setup_paths
        report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $out/$tag.setup_paths
    }
    worst_paths min 5
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 > $out/$tag.hold_paths
    report_checks -path_delay min -group_path_count 100 -format end -digits 1 >> $out/$tag.hold_paths
}

# CLOCK TREE
# Every flop and memory on the rising edge of clk. Alone, the top also counts the stripes' clock pins, which are kept
# apart as its trunk. The insertion and skew limits are read at the slow corner without derates, so the arrivals are
# taken twice: first with the constraints' 5% derates, whose spread from earliest to latest is reported beside the
# limits, then with every derate removed. A sink's latency for the skew is the mean of its early and late arrival.
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
if {![llength $sinks]} { stop "no register on the rising edge of clk" }

proc arrivals {sinks} {
    set untimed {}
    set groups {}
    foreach pin $sinks {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set instance [$pin instance]
        set name [get_full_name $pin]
        set group [expr {$::level eq "interp_stripe" ? "stripe" : "top"}]
        foreach copy $::copies { if {[string first $copy/ $name] == 0} { set group $copy } }
        if {[get_property $instance ref_name] eq "interp_stripe"} {
            set group trunk
        } elseif {[get_property $instance is_memory]} {
            append group " memories"
        }
        dict lappend groups $group [list $early $late]
    }
    if {[llength $untimed]} { fail "[llength $untimed] clock sinks with no arrival of clk, such as [join [lrange $untimed 0 2] {, }]" }
    if {![dict size $groups]} { stop "no clock sink has an arrival" }
    return $groups
}

proc spread {times} {
    set early [lmap time $times { lindex $time 0 }]
    set late [lmap time $times { lindex $time 1 }]
    set middle [lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2} }]
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
}

proc own_sinks {groups} {
    set own {}
    dict for {group times} $groups {
        if {$group ne "trunk"} { lappend own {*}$times }
    }
    return $own
}

proc latency_table {handle title groups} {
    puts $handle $title
    puts $handle [format "%-32s %7s %9s %9s %9s %9s" sinks count early_min late_max skew mean]
    dict for {group times} $groups {
        puts $handle [format "%-32s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $times] {*}[spread $times]]
    }
    puts $handle ""
}

# With the 5% derates
set derated [arrivals $sinks]
set own [own_sinks $derated]
lassign [spread $own] derated_min derated_max
record ${prefix}_clock_latency_min_ocv_ps $derated_min
record ${prefix}_clock_latency_max_ocv_ps $derated_max
record ${prefix}_clock_skew_ocv_ps [expr {$derated_max - $derated_min}]
lappend summary "${prefix}_clock_sinks_${mode}_$corner [llength $own]"
if {$level eq "interp_top"} {
    if {![dict exists $derated trunk]} { stop "no stripe clock pin among the top's clock sinks" }
    lassign [spread [dict get $derated trunk]] trunk_min_ocv trunk_max_ocv
    record top_trunk_latency_max_ocv_ps $trunk_max_ocv
}

# Skew between registers that a path joins, with derates, uncertainty and common path credit, as the timer reports it.
set local_report ""
foreach side {setup hold} {
    with_output_to_variable text { report_clock_skew -$side -clock clk -digits 2 }
    if {![regexp "(-?\[0-9.\]+) $side skew" $text -> local]} { stop "report_clock_skew -$side gave no figure" }
    record ${prefix}_clock_local_skew_${side}_ps $local
    append local_report $text
}
with_output_to_variable derated_latency { report_clock_latency -clock clk -digits 1 }

# Without derates
unset_timing_derate
set nominal [arrivals $sinks]
lassign [spread [own_sinks $nominal]] latency_min latency_max skew
record ${prefix}_clock_latency_min_ps $latency_min
record ${prefix}_clock_latency_max_ps $latency_max
record ${prefix}_clock_skew_ps $skew
if {$level eq "interp_top"} {
    lassign [spread [dict get $nominal trunk]] trunk_min trunk_max trunk_skew
    record top_trunk_latency_min_ps $trunk_min
    record top_trunk_latency_max_ps $trunk_max
    record top_trunk_skew_ps $trunk_skew
}

set handle [open $out/$tag.latency w]
latency_table $handle "without derates" $nominal
latency_table $handle "with the 5% derates" $derated
puts $handle $local_report
puts $handle $derated_latency
close $handle

if {$level eq "flat" && $corner eq "slow"} {
    if {$latency_max > $latency_cap} { fail [format "clock insertion %.1f ps over the %s ps cap in %s" $latency_max $latency_cap $mode] }
    if {$skew > $skew_cap} { fail [format "clock skew %.1f ps over the %s ps limit in %s" $skew $skew_cap $mode] }
}

# LEVELS ADDED UP
# The top's trunk and the stripe's own tree, each at its latest, from the stripe's summary of the same corner.
if {$level eq "interp_top"} {
    set stripe_summary $out/stripe_${mode}_$corner.summary
    if {![file exists $stripe_summary]} { stop "the stripe's clock summary $stripe_summary is missing" }
    set handle [open $stripe_summary]
    set stripe_figures [string map {\n " "} [read $handle]]
    close $handle
    foreach {figure trunk} [list clock_latency_max_ps $trunk_max clock_latency_max_ocv_ps $trunk_max_ocv] {
        set key stripe_${figure}_${mode}_$corner
        if {![dict exists $stripe_figures $key]} { stop "$stripe_summary has no $key" }
        record levels_$figure [expr {$trunk + [dict get $stripe_figures $key]}]
    }
}

# SUMMARY
set handle [open $out/$tag.summary w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
if {[llength $failures]} {
    puts "$level timing, $mode at the $corner corner: [llength $failures] failed"
    exit 1
}
puts "PASS $level timing, $mode at the $corner corner"
