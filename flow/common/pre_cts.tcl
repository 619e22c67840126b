# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 to M6, of which M5 has 19.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The gates stand in every branch, so their delay counts in full towards insertion: take the fastest threshold.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx[0-9p]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
        set fast [$db findMaster ${base}_ASAP7_75t_SL]
        if {$fast ne "NULL"} {
            $inst swapMaster $fast
            incr swapped
        }
    }
}
utl::info FLW 930 "clock tree: $swapped clock gates moved to the SLVT threshold"
