# Holds a placed design and the flow's settings to the floorplan and scan targets of its level.
# Run in the flow's environment: CHECK_LEVEL names the level, CHECK_DESIGN a .odb or .def file.
source $::env(SCRIPTS_DIR)/load.tcl

set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set failures 0
set listed 0

# A miss that stands in the project's list of open items (CHECK_PENDING, a key at the start of a line) is reported
# as open and does not fail the check; any other miss does.
set pending {}
if {[info exists ::env(CHECK_PENDING)]} {
    set file [open $::env(CHECK_PENDING)]
    foreach row [split [read $file] "\n"] { lappend pending [lindex [split [string trim $row]] 0] }
    close $file
}

proc fail {what {key ""}} {
    global failures listed pending
    if {$key ne "" && [lsearch -exact $pending $key] >= 0} {
        puts "OPEN $what (listed in signoff/pending as $key)"
        incr listed
        return
    }
    puts "FAIL $what"
    incr failures
}
proc pass {what} { puts "PASS $what" }
proc um {dbu} { expr {$dbu / 1000.0} }

# TARGETS
set targets [dict create \
    interp_stripe {
        utilisation {0.50 0.54} layers {M2 M6} supply_top M6
        macro fakeram_256x64 halo {2.0 1.08}
        north {clk rd_ret_* rd_req_* vec_* frame_* cfg_*} south {pix_*} west {} east {}
    } \
    interp_top {
        utilisation {0.0 0.70} layers {M2 M7} supply_top M9
        macro fakeram7_2048x39 halo {2.0 1.08}
        north {axi_*} south {pix*} west {clk rst_n ring_* frame_sync scan_* test_mode} east {}
    }]
set target [dict get $targets $level]

# ROUTING LAYERS
lassign [dict get $target layers] low high
if {$::env(MIN_ROUTING_LAYER) eq $low && $::env(MAX_ROUTING_LAYER) eq $high} {
    pass "routing layers $low to $high in the flow's settings"
} else {
    fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the target is $low to $high"
}
set tech [[ord::get_db] getTech]
set high_level [[$tech findLayer $high] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_top]] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $high_level} { lappend above [$bterm getName] }
        }
    }
}
if {[llength $above]} { fail "pins above $high: [lrange $above 0 4]" } else { pass "every pin on $high or below" }
set supply_above 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            }
            if {[$layer getRoutingLevel] > $supply_level} { incr supply_above }
        }
    }
}
if {$supply_above} { fail "$supply_above supply shapes above [dict get $target supply_top]" } else { pass "supply grid on [dict get $target supply_top] or below" }

# UTILISATION
# Standard cells and taps over the rows, which cover the core less the macros and their halos. Cells that repair
# added after the floorplan (source TIMING) are left out, so that the figure is the starting one.
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
}
set cells 0.0
set added 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getSourceType] eq "TIMING"} { set added [expr {$added + $area}] } else { set cells [expr {$cells + $area}] }
}
set start [expr {$cells / $rows}]
lassign [dict get $target utilisation] least most
set line [format "starting utilisation %.3f (%.0f um2 of cells and taps over %.0f um2 of rows; %.3f with repair)" \
    $start $cells $rows [expr {($cells + $added) / $rows}]]
if {$start >= $least && $start <= $most} {
    pass $line
} else {
    fail "$line, the target is $least to $most" ${level}_start_utilisation
}

# THRESHOLD MIX
# SLVT cells stay under 28% of the standard cells, taps left out.
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr counts $vt }
}
set all [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$all ? double([dict get $counts SL]) / $all : 0.0}]
set line [format "SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" [expr {100 * $share}] $all \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share <= 0.28} { pass $line } else { fail "$line, the limit is 28%" }

# KEEP-OUTS
lassign [dict get $target halo] halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $target macro]} { lappend macros $inst }
}
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set xl [expr {[$box xMin] - round($halo_x * 1000)}]
    set xh [expr {[$box xMax] + round($halo_x * 1000)}]
    set yl [expr {[$box yMin] - round($halo_y * 1000)}]
    set yh [expr {[$box yMax] + round($halo_y * 1000)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $xl && [$cell xMin] < $xh && [$cell yMax] > $yl && [$cell yMin] < $yh} { incr intruders }
    }
}
if {$intruders} { fail "$intruders cells inside the macros' keep-outs" } else { pass "no cell inside the keep-out of [llength $macros] macros" }

# PIN SIDES
set die [$block getDieArea]
proc side_of {bterm die} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} { lappend misplaced "$name unplaced"; continue }
    set side [side_of $bterm $die]
    foreach wanted {north south west east} {
        foreach pattern [dict get $target $wanted] {
            if {[string match $pattern $name] && $side ne $wanted} { lappend misplaced "$name on $side, not $wanted" }
        }
    }
}
if {[llength $misplaced]} { fail "[llength $misplaced] pins on the wrong side: [lrange $misplaced 0 4]" } else { pass "every listed pin on its edge" }

# MACROS
if {$level eq "interp_stripe"} {
    # Previous-frame cache in the two west columns, current-frame cache mirrored in the east, parity-0 and parity-1
    # columns of a cache facing each other, and the halves of each bank one above the other.
    set expected {prev,0 {0 MY} prev,1 {1 R0} cur,1 {2 MY} cur,0 {3 R0}}
    set stack {l0_lo l0_hi l1_lo l1_hi}
    set columns {}
    foreach macro $macros {
        set name [$macro getName]
        if {![regexp {u_cache_(prev|cur)[./]u_bank_l([01])_w([01])_(lo|hi)[./]} $name -> cache line word half]} {
            fail "macro $name is not a cache bank half"
            continue
        }
        lassign [dict get $expected $cache,$word] column orient
        if {[$macro getOrient] ne $orient} { fail "$name is [$macro getOrient], not $orient" }
        dict lappend columns $column [list [[$macro getBBox] xMin] [[$macro getBBox] yMax] l${line}_$half $name]
    }
    set lefts {}
    dict for {column members} [lsort -stride 2 -integer -index 0 $columns] {
        set xs [lsort -unique [lmap member $members { lindex $member 0 }]]
        if {[llength $xs] != 1} { fail "column $column is not aligned: $xs" }
        lappend lefts [lindex $xs 0]
        set order [lmap member [lsort -integer -decreasing -index 1 $members] { lindex $member 2 }]
        if {$order ne $stack} { fail "column $column stacks $order from the north, not $stack" }
    }
    if {[llength $macros] != 16 || [dict size $columns] != 4 || $lefts ne [lsort -integer $lefts]} {
        fail "[llength $macros] macros in [dict size $columns] columns at $lefts"
    } else {
        pass "16 macros in four columns, orientations and bank stacks as planned"
    }
    set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / 1000.0}]
    if {$offset > 1.0} { fail "clk is $offset um from the north edge centre" } else { pass "clk at the north edge centre" }
}

if {$level eq "interp_top"} {
    # Stripes upright in a row from x0 at a fixed pitch, vector memories mirrored in the west column, the read port
    # at the north edge centre and each pixel stream under its own stripe.
    set stripes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "interp_stripe"} continue
        regexp {g_stripe\\?\[(\d)} [$inst getName] -> index
        set box [$inst getBBox]
        set want_x [expr {round(($::env(STRIPE_X0) + $index * $::env(STRIPE_PITCH)) * 1000)}]
        if {[$inst getOrient] ne "R0" || abs([$box xMin] - $want_x) > 100} {
            fail "stripe $index at x [um [$box xMin]] [$inst getOrient], not at [um $want_x] R0"
        }
        dict set stripes $index [list [$box xMin] [$box xMax]]
    }
    set gaps {}
    for {set index 1} {$index < [dict size $stripes]} {incr index} {
        lappend gaps [um [expr {[lindex [dict get $stripes $index] 0] - [lindex [dict get $stripes [expr {$index - 1}]] 1]}]]
    }
    set uneven [lmap gap $gaps { expr {abs($gap - 12.0) > 0.1 ? $gap : [continue]} }]
    if {[dict size $stripes] != 4 || [llength $uneven]} {
        fail "[dict size $stripes] stripes with channels of $gaps um"
    } else {
        pass "four stripes in a row with 12 um channels"
    }
    foreach macro $macros {
        if {[$macro getOrient] ne "MY" || [um [[$macro getBBox] xMax]] > 60.0} {
            fail "vector memory [$macro getName] is [$macro getOrient] at x [um [[$macro getBBox] xMin]]"
        }
    }
    if {[llength $macros] == 2} { pass "vector memories upright in the west column, pins east" } else { fail "[llength $macros] vector memories" }
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set far {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {[string match axi_* $name] && abs($x - $centre) > 100000} { lappend far $name }
        if {[regexp {^pix(\d)_} $name -> index]} {
            lassign [dict get $stripes $index] left right
            if {$x < $left || $x > $right} { lappend far $name }
        }
    }
    if {[llength $far]} { fail "[llength $far] pins away from their place, such as [lrange $far 0 4]" } else { pass "read port at the north centre, pixel streams under their stripes" }
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chain_check.tcl]

# SPARE CELLS
# Every cluster whole and fixed in place, every input but a flop's clock on a tie cell of the cluster, and every
# output open. The flops take a tree leaf and stay out of the chains (above). The count takes each cluster's two
# input ties too.
set spares 0
set spare_flops 0
set spare_area 0.0
set faults {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    incr spares
    if {[string match SDFH* [$master getName]]} { incr spare_flops }
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "[$inst getName] is [$inst getPlacementStatus]" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
                }
            }
            if {!$tied} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied" }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 &&
                  ![string match spare_*_tie_? [$inst getName]]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives logic"
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ([$iterm getNet] eq "NULL" ||
                  ![string match "$::env(SPARE_CLOCK)" [[$iterm getNet] getName]] && ![string match clknet_* [[$iterm getNet] getName]])} {
            lappend faults "[$inst getName] is not on the $::env(SPARE_CLOCK) tree"
        }
    }
}
set clusters [llength $::env(SPARE_CLUSTERS)]
set share [expr {double($spares) / max(1, $all)}]
set line [format "%d spare cells in %d clusters (%.1f um2, %.2f%% of the cells), %d of them flops outside the chains" \
    $spares $clusters $spare_area [expr {100 * $share}] $spare_flops]
if {$spares != 24 * $clusters} { lappend faults "[expr {24 * $clusters}] expected" }
if {[llength $faults]} {
    fail "$line: [join [lrange $faults 0 4] {; }]"
} elseif {$share < 0.0075 || $share > 0.015} {
    fail "$line, the target is about 1%"
} else {
    pass "$line, all fixed and tied"
}

# VERDICT
if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
if {$listed} {
    puts "floorplan check: all passed but $listed listed open"
    exit 0
}
puts "floorplan check: all passed"
exit 0
