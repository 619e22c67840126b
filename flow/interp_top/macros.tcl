set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {[$core xMin] / 1000.0}]

# STRIPES
# Stripe s stands at x0 + s * pitch, west to east, upright, with its clock pin at its north edge centre.
set stripes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "interp_stripe"} continue
    set name [$inst getName]
    if {![regexp {g_stripe\\?\[(\d)} $name -> index]} { utl::error FLW 902 "stripe $name has no index" }
    set x [expr {$::env(STRIPE_X0) + $index * $::env(STRIPE_PITCH)}]
    place_macro -macro_name $name -location [list $x $::env(STRIPE_Y0)] -orientation R0
    incr stripes
}

# VECTOR MEMORIES
# Both stand upright in the west column, mirrored so that their pins face east towards the vector path, with their
# north edges level with the stripes' and a channel for the west one's pins between them.
set memory [[ord::get_db] findMaster fakeram7_2048x39]
set width [expr {[$memory getWidth] / 1000.0}]
set height [expr {[$memory getHeight] / 1000.0}]
set channel 8.0
set top [expr {$::env(STRIPE_Y0) + [[[ord::get_db] findMaster interp_stripe] getHeight] / 1000.0}]
set memories 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    set name [$inst getName]
    if {![regexp {g_field\\?\[(\d)} $name -> field]} { utl::error FLW 903 "memory $name has no field index" }
    set x [expr {$left + $field * ($width + $channel)}]
    place_macro -macro_name $name -location [list $x [expr {$top - $height}]] -orientation MY
    incr memories
}
if {$stripes != 4 || $memories != 2} {
    utl::error FLW 904 "placed $stripes stripes and $memories vector memories, expected 4 and 2"
}
