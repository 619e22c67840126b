# Metal-only change on the routed base: STATUS.axi_error is also cleared in the cycle after a configuration with
# CONTROL.restart set is taken, and the metal revision becomes 1. Spare gates near the registers take the new
# logic and a spare tie cell re-ties the revision bit; no cell is added, removed or moved, fill included, and the
# nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ ""} $name
}

proc find_one {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 970 "metal change: [llength $found] cells named $prefix*"
    }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The inversions between a register's QN and a net, through buffers and inverters; -1 if the net comes from
# elsewhere.
proc inversions_from {net flop} {
    set count 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL"} { return -1 }
        set inst [$source getInst]
        if {$inst eq $flop} { return $count }
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr count
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return -1
        }
        set net [[$inst findITerm A] getNet]
    }
    return -1
}

# The nearest spare of a kind whose inputs are all still tied
proc take_spare {kind point} {
    lassign $point x y
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_c\[0-9\]+_${kind}_\[0-9\]+$" [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_zero_? [[$iterm getNet] getName]])} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 971 "metal change: no free spare $kind"
    }
    utl::info FLW 972 [format "metal change: [$best getName] at %.1f um from its loads" [expr {$best_distance / 1000.0}]]
    $best setDoNotTouch 0
    return $best
}

set changed {}
proc touch {net} {
    global changed
    if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} { lappend changed $net }
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# WIRES BEFORE
# Each net's wiring in brief, to count the nets that the router changed
proc wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    list [$wire count] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [wiring $net]
}

# REGISTERS
set error_flop [find_one {u_read_return.axi_error$}]
set took_flop [find_one {u_frame_sequencer.took$}]
set restart_flop [find_one {u_config_sync.shadow[278]$}]
set took_n [[$took_flop findITerm QN] getNet]
set restart_n [[$restart_flop findITerm QN] getNet]

# The gate that computes the error register's next state, behind any hold buffers, and its input that carries the
# register's own value
set next [[$error_flop findITerm D] getNet]
set gate [[driver $next] getInst]
while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
    set gate [[driver [[$gate findITerm A] getNet]] getInst]
}
set held_pin NULL
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set count [inversions_from [$iterm getNet] $error_flop]
    if {$count >= 0} {
        set held_pin $iterm
        set held_true [expr {$count % 2}]
    }
}
if {$held_pin eq "NULL"} {
    utl::error FLW 973 "metal change: [$gate getName] does not read [$error_flop getName]"
}
utl::info FLW 974 "metal change: [$gate getName]/[[$held_pin getMTerm] getName] holds the error bit"

# CLEAR ON A RESTART TAKE
# The register holds its value only while no restart take is seen: held & ~(took & restart). Both registers give
# QN, so the take is NOR(took_n, restart_n) and its complement OR(took_n, restart_n). Where the gate reads the
# register's complement, the complement is ORed with the take instead.
set near_take [centre $took_flop]
set near_gate [centre $gate]
set held_net [$held_pin getNet]
set take_net [odb::dbNet_create $block eco_restart_take]
set hold_net [odb::dbNet_create $block eco_axi_error_hold]
if {$held_true} {
    set first [take_spare or2x2 $near_take]
    set second [take_spare and2x2 $near_gate]
} else {
    set first [take_spare nor2x1 $near_take]
    set second [take_spare or2x2 $near_gate]
}
reconnect [$first findITerm A] $took_n
reconnect [$first findITerm B] $restart_n
[$first findITerm Y] connect $take_net
reconnect [$second findITerm A] $held_net
reconnect [$second findITerm B] $take_net
[$second findITerm Y] connect $hold_net
reconnect $held_pin $hold_net

# REVISION
# Metal revision 1: bit 0 moves from its own tie-low cell to the nearest spare tie-high cell.
set tie_low [find_one {u_ring_node.u_revision.g_bit[0].g_low.u_tie}]
set bit_net [[$tie_low findITerm L] getNet]
$tie_low setDoNotTouch 0
$bit_net setDoNotTouch 0
set tie_high [take_spare tiehix1 [centre $tie_low]]
touch $bit_net
[$tie_low findITerm L] disconnect
[$tie_high findITerm H] connect $bit_net

# SPACING
# The restart register's QN, an SDFHx1 in the channel between the second and third stripes, now drives about
# 110 um up the channel to the spare OR2, beside the ring clock's branches. At the standard spacing its wire came
# to 20.1 fF, 8.6 fF of it coupling, and sign-off read 0.352 ns of slew at the slow corner against 0.32 (release-4).
# Twice the spacing on M4 to M7 cuts the coupling; M2 and M3 keep theirs, so that the pins in the dense rows keep
# their access (twice the spacing on every layer sent the wire round on M4 and gave 0.320 ns).
create_ndr -name eco_wide_space -spacing {M2:M3 *1 M4:M7 *2}
assign_ndr -ndr eco_wide_space -net [$restart_n getName]
utl::info FLW 979 "metal change: [$restart_n getName] routed at twice the spacing on M4 to M7"

# ROUTING
# Wires of the changed nets only; the incremental global route gives them guides around the routed design. Every
# other net's wires are marked FIXED while the router runs: without that it moved 74 neighbouring nets to make way.
global_route -start_incremental
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0 || [$net getWire] eq "NULL"} continue
    lappend held $net [$net getWireType]
    $net setWireType FIXED
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
foreach {net type} $held {
    $net setWireType $type
}

# RESULT
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [wiring $net]} { lappend rerouted $name }
}
utl::info FLW 975 "metal change: [llength $changed] nets changed, [llength $rerouted] nets routed again: [lrange $rerouted 0 19]"
if {[llength $rerouted] > [llength $changed]} {
    utl::error FLW 978 "metal change: the router moved wires of [expr {[llength $rerouted] - [llength $changed]}] unchanged nets"
}
set report [open $::env(REPORTS_DIR)/6_metal_change.txt w]
puts $report "changed nets: [lmap net $changed { $net getName }]"
puts $report "spares used: [$first getName] [$second getName] [$tie_high getName]"
puts $report "nets routed again: $rerouted"
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
