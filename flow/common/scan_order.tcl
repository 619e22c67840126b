set block [ord::get_db_block]

proc scan_driver_flop {net} {
    # The scan flop behind a scan input net, through buffers and inverters; empty at a port buffer or other logic.
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master] || [string match scan_chain* [$inst getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# CHAINS AS STITCHED
# Each chain is walked from its scan input buffer through the flops whose scan inputs trace back to the one before.
set next_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set previous [scan_driver_flop [[$inst findITerm SI] getNet]]
    if {$previous ne ""} { dict set next_of [$previous getName] $inst }
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    set chain [lindex [split $entry :] 0]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_buffer [$block findInst scan_chain${chain}_in_buffer]
    set in_net [expr {$in_buffer eq "NULL" ? [$in_port getNet] : [[$in_buffer findITerm Y] getNet]}]
    set head ""
    foreach iterm [$in_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set head [$iterm getInst] }
    }
    if {$head eq ""} {
        utl::error FLW 920 "scan order: chain $chain has no scan flop at its input"
    }
    set flops {}
    for {set flop $head} {$flop ne ""} {set flop [expr {[dict exists $next_of [$flop getName]] ? [dict get $next_of [$flop getName]] : ""}]} {
        lappend flops $flop
    }

    # Timing repair may have taken out the output's port buffer, or given it loads of the old tail's logic; a new
    # buffer then drives the port, and the old one keeps those loads on the old tail.
    set out_buffer [$block findInst scan_chain${chain}_out_buffer]
    set shared 0
    if {$out_buffer ne "NULL"} {
        set shared [expr {[llength [[[$out_buffer findITerm Y] getNet] getITerms]] > 1}]
    }
    if {$out_buffer eq "NULL" || $shared} {
        if {$shared} { $out_buffer rename scan_chain${chain}_tail_buffer }
        set outside [odb::dbNet_create $block scan_chain${chain}_port]
        $out_port disconnect
        $out_port connect $outside
        set out_buffer [odb::dbInst_create $block $buffer_master scan_chain${chain}_out_buffer]
        [$out_buffer findITerm Y] connect $outside
        $out_buffer setLocation {*}[[lindex $flops end] getLocation]
        $out_buffer setPlacementStatus PLACED
        utl::info FLW 923 "scan order: chain $chain gets an output port buffer of its own"
    }
    dict set chains $chain [list $in_net $out_buffer $flops]
}

# ORDER BY CLOCK LEAF
# Neighbours on one leaf net of the tree see almost no skew, so their paths need no hold buffers. Within each chain
# the flops are grouped by leaf net, and the groups follow the chain's strip south on its west half and back north
# on its east half, as the first stitch did.
set moved 0
dict for {chain members} $chains {
    lassign $members in_net out_buffer flops
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {leaf group} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $group {
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set centres [lsort -integer -index 1 $centres]
    set half [expr {[llength $centres] / 2}]
    set order {}
    foreach part [list [lsort -integer -decreasing -index 2 [lrange $centres 0 $half-1]] \
                       [lsort -integer -index 2 [lrange $centres $half end]]] direction {-decreasing -increasing} {
        foreach centre $part {
            set group [lmap flop [dict get $groups [lindex $centre 0]] { list $flop {*}[$flop getLocation] }]
            foreach entry [lsort -integer $direction -index 2 $group] { lappend order [lindex $entry 0] }
        }
    }

    # restitch
    set previous $in_net
    foreach flop $order {
        set scan_in [$flop findITerm SI]
        if {[$scan_in getNet] ne $previous} {
            $scan_in disconnect
            $scan_in connect $previous
            incr moved
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set tail_input [$out_buffer findITerm A]
    $tail_input disconnect
    $tail_input connect $previous
    set leaves [dict size $groups]
    utl::info FLW 921 "scan order: chain $chain of [llength $order] flops on $leaves leaf nets"
}

# Buffers and inverters left driving nothing once the scan inputs moved
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        if {[string match scan_chain* [$inst getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
}
utl::info FLW 922 "scan order: $moved scan inputs moved, $removed idle buffers removed"
global_connect
