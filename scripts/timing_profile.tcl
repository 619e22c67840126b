# FAILURES
proc stop {what} {
    puts "FAIL $what"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { stop "$name is not set" }
    return $default
}

# PROFILE_SOURCE stage reads a saved stage of one level inside the flow, with that stage's parasitics; flat reads
# the routed top with its four stripes as netlists and each level's extracted wires, one corner a session.
set project [file dirname [file dirname [file normalize [info script]]]]
set source [setting PROFILE_SOURCE]
set out [setting PROFILE_REPORT]
set tag [setting PROFILE_TAG]
file mkdir $out

# STAGE OF ONE LEVEL
if {$source eq "stage"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design [setting PROFILE_DB] [setting PROFILE_SDC]
    source $project/flow/common/parasitics.tcl
    if {[info exists ::env(TIMING_CONSTRAINTS)]} {
        set ::clock_tree_built 1
        source $::env(TIMING_CONSTRAINTS)
    }
    set corners {max slow min fast}
    set corner_arguments {slow {-corner slow} fast {-corner fast}}
}

# FLAT
if {$source eq "flat"} {
    set corner [setting PROFILE_CORNER]
    set copies {g_stripe[0].u_stripe g_stripe[1].u_stripe g_stripe[2].u_stripe g_stripe[3].u_stripe}
    foreach library [setting PROFILE_LIBS] {
        if {![file exists $library]} { stop "Liberty file $library is missing" }
        read_liberty $library
    }
    foreach name {PROFILE_STRIPE_NETLIST PROFILE_TOP_NETLIST PROFILE_STRIPE_SPEF PROFILE_TOP_SPEF PROFILE_CONSTRAINTS} {
        if {![file exists [setting $name]]} { stop "$name [setting $name] is missing" }
    }
    read_verilog [setting PROFILE_STRIPE_NETLIST]
    read_verilog [setting PROFILE_TOP_NETLIST]
    link_design interp_top
    read_spef [setting PROFILE_TOP_SPEF]
    foreach copy $copies {
        if {[catch {read_spef -path $copy [setting PROFILE_STRIPE_SPEF]} message]} { stop "stripe parasitics for $copy: $message" }
    }
    set ::clock_tree_built 1
    read_sdc [setting PROFILE_CONSTRAINTS]
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
    set_propagated_clock [all_clocks]
    set corners [expr {$corner eq "slow" ? "max slow" : "min fast"}]
    set corner_arguments [list $corner {}]
}
if {![info exists corners]} { stop "PROFILE_SOURCE must be stage or flat, not $source" }

# SLACK
# Each side's worst and total slack, and one path to every endpoint under PROFILE_SLACK_MAX (ps) as the timer reports
# it, failing endpoints and those close to failing alike.
set summary [open $out/$tag.summary w]
set slack_max [setting PROFILE_SLACK_MAX 0]
set path_cap 20000
foreach {side corner} $corners {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set at [dict get $corner_arguments $corner]
    set worst [worst_slack -$side {*}$at]
    set total [total_negative_slack -$side {*}$at]
    set ends [find_timing_paths -path_delay $side {*}$at -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f\n%s_%s_failing_endpoints %d" \
        $label $corner $worst $label $corner $total $label $corner [llength $ends]]
    set limit [expr {$side eq "max" ? $slack_max : 0}]
    set listed [find_timing_paths -path_delay $side {*}$at -slack_max $limit -group_path_count $path_cap -endpoint_path_count 1]
    puts $summary [format "%s_%s_listed_endpoints %d\n%s_%s_listed_below_ps %s" $label $corner [llength $listed] $label $corner $limit]
    if {[llength $listed] >= $path_cap} { puts $summary "${label}_${corner}_listed_truncated 1" }
    if {[llength $listed]} {
        report_checks -path_delay $side {*}$at -slack_max $limit -group_path_count $path_cap -endpoint_path_count 1 \
            -format json > $out/${tag}_${label}_$corner.json
    }
}

# WORST PATH OF EACH KIND
# Setup at the slow corner into and out of each macro type, through the stripes' edges and each of their buses, and
# from and to the ports, so that a kind shows its margin where nothing fails.
if {[dict exists $corner_arguments slow]} {
    set at [dict get $corner_arguments slow]
    set kinds {}
    foreach master [lsort -unique [lmap cell [get_cells -hierarchical -quiet -filter is_memory] { get_property $cell ref_name }]] {
        set macros [get_cells -hierarchical -filter "ref_name == $master"]
        lappend kinds "into $master" [list -to [get_pins -of_objects $macros -filter direction==input]]
        lappend kinds "out of $master" [list -from $macros]
    }
    # A stripe is a leaf at the top alone, and a hierarchy in flat timing; alone it has ports instead.
    set stripes [get_cells -quiet -filter {ref_name == interp_stripe} g_stripe*]
    set leaf [expr {[llength $stripes] && ![get_property [lindex $stripes 0] is_hierarchical]}]
    foreach {name pattern} {"vector bus" vec_* "read return" rd_ret_* "tile request" rd_req_* "frame control" frame_*
                            "pixels" pix_* "configuration" cfg_*} {
        if {[llength $stripes]} {
            set inputs [get_pins -quiet -of_objects $stripes -filter "direction == input && name =~ $pattern"]
            set outputs [get_pins -quiet -of_objects $stripes -filter "direction == output && name =~ $pattern"]
            set into [list [expr {$leaf ? "-to" : "-through"}] $inputs]
            set out_of [list -through $outputs]
        } else {
            set inputs [get_ports -quiet -filter "direction == input" $pattern]
            set outputs [get_ports -quiet -filter "direction == output" $pattern]
            set into [list -from $inputs]
            set out_of [list -to $outputs]
        }
        if {[llength $inputs]} { lappend kinds "into the stripe, $name" $into }
        if {[llength $outputs]} { lappend kinds "out of the stripe, $name" $out_of }
    }
    lappend kinds "from input ports" [list -from [all_inputs -no_clocks]] "to output ports" [list -to [all_outputs]]
    set report [open $out/${tag}_kinds.tsv w]
    foreach {kind arguments} $kinds {
        set paths [find_timing_paths -path_delay max {*}$at {*}$arguments -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts $report "$kind\tno path"
            continue
        }
        set path [lindex $paths 0]
        puts $report [format "%s\t%.1f\t%s\t%s" $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $report
}

# ENDPOINTS OF ANOTHER RUN
# The worst setup slack at each endpoint that PROFILE_ENDPOINTS lists, one pin or port a line.
if {[info exists ::env(PROFILE_ENDPOINTS)] && $::env(PROFILE_ENDPOINTS) ne "" && [dict exists $corner_arguments slow]} {
    set handle [open $::env(PROFILE_ENDPOINTS)]
    set names [split [string trim [read $handle]] \n]
    close $handle
    set report [open $out/${tag}_endpoints.tsv w]
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            puts $report "$name\tmissing"
            continue
        }
        set paths [find_timing_paths -path_delay max {*}[dict get $corner_arguments slow] -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts $report "$name\tuntimed"
            continue
        }
        puts $report [format "%s\t%.1f" $name [get_property [lindex $paths 0] slack]]
    }
    close $report
}
puts $summary "complete 1"
close $summary
puts "PASS timing profile $tag"
