# Spare cells for metal-only changes, in clusters at the points that SPARE_CLUSTERS lists (x:y in um). Gate and
# flop inputs are tied low by two tie cells of the cluster's own, and outputs are left open. The gates are kept out
# of resizing, buffering and removal by dont_touch; the flops are not, since dont_touch on a flop stops the tree
# builder, and take the clock of SPARE_CLOCK so that the tree gives them a leaf. Cells are placed here around each
# point and fixed once legalised (spare_fix.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER MIX
# Two-input gates for new conditions, inverters for polarity, AOI and OAI gates and AO22 with an inverter for a
# multiplexer (the kit has no two-input one), an XOR for a compare, buffers for a long new wire, two flops for a
# state bit or a delay stage, and a tie cell of each kind to re-tie a constant.
set mix {
    NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 AND2x2 OR2x2 OR2x2
    INVx1 INVx1 INVx2 AOI21x1 OAI21x1 AO22x1 AOI22x1 XOR2x1 BUFx2 BUFx4
    SDFHx1 SDFHx1 TIEHIx1 TIELOx1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [$block findNet $::env(SPARE_CLOCK)]
if {$clock_net eq "NULL"} {
    utl::error FLW 960 "spare cells: no clock net $::env(SPARE_CLOCK)"
}

# PLACEMENT AROUND EACH POINT
# Rows of six cells, 1.2 um apart across and one row apart upwards, so that legalisation moves them little.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set created 0
set index 0
foreach point $::env(SPARE_CLUSTERS) {
    lassign [split $point :] x_um y_um
    set x0 [expr {round($x_um * $dbu)}]
    set y0 [expr {round($y_um * $dbu)}]
    set cluster spare_c${index}

    set ties {}
    foreach side {a b} {
        set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_$side]
        set net [odb::dbNet_create $block ${cluster}_zero_$side]
        [$tie findITerm L] connect $net
        $tie setDoNotTouch 1
        lappend ties $tie
    }
    set tie_nets [lmap tie $ties { [$tie findITerm L] getNet }]

    set cells $ties
    set count 0
    set pin_index 0
    foreach kind $mix {
        set master [$db findMaster ${kind}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            utl::error FLW 961 "spare cells: no cell ${kind}_ASAP7_75t_R"
        }
        set inst [odb::dbInst_create $block $master ${cluster}_[string tolower $kind]_$count]
        incr count
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect [lindex $tie_nets [expr {$pin_index % 2}]]
                incr pin_index
            }
        }
        if {![string match SDFH* $kind]} {
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }

    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    set column 0
    set row 0
    foreach inst $cells {
        $inst setLocation [expr {$x0 + $column * round(1.2 * $dbu)}] [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr column
        if {$column == 6} {
            set column 0
            incr row
        }
    }
    incr created [llength $cells]
    incr index
}
global_connect
utl::info FLW 962 "spare cells: $created cells in $index clusters"
