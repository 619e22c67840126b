# Every scan flop but the spares on one chain from its scan_in port to its scan_out port, enabled by scan_en, with
# the chains of one clock within one flop of each other. The floorplan check sources this on the placed design; run
# alone in the flow's environment it reads CHECK_DESIGN, a final DEF, and CHECK_LEVEL.
set chain_ports [dict get {interp_stripe {0 1 2 3} interp_top {16 17 18}} $::env(CHECK_LEVEL)]
set chain_check_alone [expr {[info procs fail] eq ""}]
if {$chain_check_alone} {
    source $::env(SCRIPTS_DIR)/load.tcl
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
    read_def $::env(CHECK_DESIGN)
    set block [ord::get_db_block]
    set failures 0
    proc fail {what} {
        global failures
        puts "FAIL $what"
        incr failures
    }
    proc pass {what} { puts "PASS $what" }
}

proc kind {object} { expr {[string match *dbBTerm* $object] ? "port" : "pin"} }
proc source_of {net} {
    # The port or output pin that drives this net, past the buffers and inverter pairs that repair put in.
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "NULL" : $bterm}] } }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match *BUF* $master] && ![string match HB* $master]} {
            return [expr {$inverted ? "NULL" : $driver}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}
set follower {}
set head {}
set flops 0
set enables 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    incr flops
    set source [source_of [[$inst findITerm SI] getNet]]
    if {$source eq "NULL"} {
        fail "[$inst getName] has no scan input"
    } elseif {[kind $source] eq "port"} {
        dict set head [$source getName] $inst
    } else {
        dict lappend follower [[$source getInst] getName] $inst
    }
    set enable [source_of [[$inst findITerm SE] getNet]]
    if {$enable eq "NULL" || [kind $enable] ne "port" || [$enable getName] ne "scan_en"} { incr enables }
}
if {$enables} { fail "$enables scan flops whose enable is not scan_en" }
set lengths {}
set chained 0
set ports [lmap entry $::env(SCAN_CHAINS) { lindex [split $entry :] 0 }]
if {$ports ne $chain_ports} { fail "scan chains on ports $ports, the target is $chain_ports" }
foreach chain $ports {
    if {![dict exists $head "scan_in\[$chain\]"]} { fail "no chain starts at scan_in\[$chain\]"; continue }
    set inst [dict get $head "scan_in\[$chain\]"]
    set length 1
    while {[dict exists $follower [$inst getName]]} {
        set next [dict get $follower [$inst getName]]
        if {[llength $next] != 1} { fail "[$inst getName] feeds [llength $next] scan inputs"; break }
        set inst [lindex $next 0]
        incr length
    }
    set end [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$end eq "NULL" || [kind $end] ne "pin" || [$end getInst] ne $inst || [[$end getMTerm] getName] ne "QN"} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
# Chains of one clock differ by one flop at most.
set spread 0
foreach clock [lsort -unique [lmap entry $::env(SCAN_CHAINS) { lindex [split $entry :] 1 }]] {
    set same [lmap entry $::env(SCAN_CHAINS) length $lengths { expr {[lindex [split $entry :] 1] eq $clock ? $length : [continue]} }]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$same] - [tcl::mathfunc::min {*}$same])}]
}
if {$chained != $flops || $spread > 1} {
    fail "chains of $lengths flops hold $chained of $flops scan flops"
} else {
    pass "[llength $lengths] chains of $lengths flops hold every scan flop"
}

if {$chain_check_alone} {
    puts "chain check of [file tail $::env(CHECK_DESIGN)]: [expr {$failures ? "$failures failed" : "all passed"}]"
    exit [expr {$failures ? 1 : 0}]
}
