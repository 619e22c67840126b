# usage: openroad -exit drop_vias.tcl with IR_CASE_IN, IR_CASE_OUT and IR_CASE_INSTANCE set
read_db $::env(IR_CASE_IN)
set block [ord::get_db_block]
set bounds [[$block findInst $::env(IR_CASE_INSTANCE)] getBBox]
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            lassign [$box getViaXY] x y
            if {$x >= [$bounds xMin] && $x <= [$bounds xMax] && $y >= [$bounds yMin] && $y <= [$bounds yMax]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
if {!$removed} { puts "no via stack over $::env(IR_CASE_INSTANCE)"; exit 1 }
puts "removed $removed via stacks over $::env(IR_CASE_INSTANCE)"
write_db $::env(IR_CASE_OUT)
