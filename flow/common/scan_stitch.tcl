# Chains are stitched by location after the first global placement. The flops are cut into SCAN_CHAINS strips
# from west to east. Each chain runs south through the west half of its strip and back north through the east
# half, so that it starts and ends near the scan ports on the north edge.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} { utl::error FLW 911 "scan: $total scan flops for $chains chains" }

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

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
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
}
utl::info FLW 912 "scan: $chains chains of $lengths flops"
