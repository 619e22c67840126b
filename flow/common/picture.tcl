# A picture of a level, drawn from its DEF. PICTURE_HIDE names layers left out, such as a top's supply straps,
# which would cover the whole die.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set options {}

# PICTURE_ONLY keeps the standard cells whose names match it, with the macros, and drops every other cell and
# every signal wire, so that one unit's placement shows against the floorplan.
if {[info exists ::env(PICTURE_ONLY)]} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} continue
        if {[string match $::env(PICTURE_ONLY) [$inst getName]]} {
            incr kept
            continue
        }
        odb::dbInst_destroy $inst
    }
    if {$kept == 0} { utl::error FLW 905 "no cell matches $::env(PICTURE_ONLY)" }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach layer $::env(PICTURE_HIDE) { lappend options -display_option [list Layers/$layer false] }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
