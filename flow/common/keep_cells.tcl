# Cells that the RTL places by name and a metal-only change re-ties, such as the revision's tie cells, keep their
# names and nets through the tie fanout repair and every later repair.
set kept 0
foreach pattern $::env(KEEP_CELLS) {
    set insts [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
    if {[llength $insts] == 0} {
        utl::error FLW 964 "kept cells: $pattern matches no cell"
    }
    foreach name $insts {
        set inst [[ord::get_db_block] findInst $name]
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { [$iterm getNet] setDoNotTouch 1 }
        }
        incr kept
    }
}
utl::info FLW 965 "kept cells: $kept"
