set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc clock_root {iterm} {
    # The clock port behind a clock pin, through clock gates, buffers and inverters.
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *BUF* $master] || [string match *INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# FLOPS BY CLOCK
# SCAN_CHAINS lists each chain as scan port index and clock, so that no chain mixes clocks.
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend by_clock [clock_root [$inst findITerm CLK]] [list $inst $x $y]
}
set assignments {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] port clock
    dict lappend assignments $clock $port
}
dict for {clock members} $by_clock {
    if {![dict exists $assignments $clock]} {
        utl::error FLW 911 "scan: [llength $members] scan flops on clock '$clock', which no chain takes"
    }
}

proc chain_net {block name} {
    odb::dbNet_create $block $name
}

proc port_buffer {block master name port_net inside_net x y} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $inside_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# CHAINS BY LOCATION
# The flops of one clock are cut into strips from west to east, one a chain. Each chain runs south through the
# west half of its strip and back north through the east half, so it starts and ends near the north edge.
set lengths {}
dict for {clock ports} $assignments {
    set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
    set total [llength $flops]
    set chains [llength $ports]
    set index 0
    foreach chain $ports {
        set first [expr {$index * $total / $chains}]
        set last [expr {($index + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -decreasing -index 2 [lrange $strip 0 $half-1]] \
            [lsort -integer -index 2 [lrange $strip $half end]]]

        # scan input through a port buffer
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        lassign [lindex $order 0] head head_x head_y
        set previous [chain_net $block scan_chain${chain}_in]
        port_buffer $block $buffer scan_chain${chain}_in_buffer [$in_port getNet] $previous $head_x $head_y

        # flop to flop
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [chain_net $block [$inst getName]_scan_out]
                $output connect $previous
            }
        }

        # scan output through a port buffer, off its tie cell
        set tied [$out_port getNet]
        $out_port disconnect
        set outside [chain_net $block scan_chain${chain}_out]
        $out_port connect $outside
        lassign [lindex $order end] tail tail_x tail_y
        port_buffer $block $buffer scan_chain${chain}_out_buffer $previous $outside $tail_x $tail_y
        set loads [$tied getITerms]
        if {[llength [$tied getBTerms]] == 0 && [llength $loads] == 1} {
            set driver [[lindex $loads 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
            }
        }
        lappend lengths [llength $order]
        incr index
    }
}
utl::info FLW 912 "scan: chains [join $::env(SCAN_CHAINS)] of $lengths flops"

# Supplies of the port buffers
global_connect
