set block [ord::get_db_block]
set core [$block getCoreArea]
set left [expr {[$core xMin] / 1000.0}]
set right [expr {[$core xMax] / 1000.0}]
set bottom [expr {[$core yMin] / 1000.0}]
set top [expr {[$core yMax] / 1000.0}]

# CACHE COLUMNS
# The previous-frame cache takes the two west columns and the current-frame cache the two east ones. Within a cache,
# the word-parity-0 banks face the word-parity-1 banks across the channel of the read registers, so the outer column
# is mirrored to turn its pins east (west cache) or is left upright with its pins west (east cache).
set memory [[ord::get_db] findMaster fakeram_256x64]
set width [expr {[$memory getWidth] / 1000.0}]
set height [expr {[$memory getHeight] / 1000.0}]
set gap 1.08
set column_x [dict create \
    prev,0 $left \
    prev,1 [expr {$left + $width + $::env(CACHE_CHANNEL)}] \
    cur,1  [expr {$right - 2 * $width - $::env(CACHE_CHANNEL)}] \
    cur,0  [expr {$right - $width}]]
set column_orient [dict create prev,0 MY prev,1 R0 cur,1 MY cur,0 R0]

# BANK ROWS
# The two halves of a bank stand one above the other, line parity 0 above line parity 1, and the stack is centred.
set stack [expr {4 * $height + 3 * $gap}]
set stack_top [expr {$bottom + $::env(CACHE_STACK_BOTTOM) + $stack}]
set row_of [dict create l0_lo 0 l0_hi 1 l1_lo 2 l1_hi 3]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {u_cache_(prev|cur)[./]u_bank_l([01])_w([01])_(lo|hi)[./]} $name -> cache line word half]} {
        utl::error FLW 900 "macro $name is not a cache bank half"
    }
    set key $cache,$word
    set x [dict get $column_x $key]
    set row [dict get $row_of l${line}_$half]
    set y [expr {$stack_top - ($row + 1) * $height - $row * $gap}]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $column_orient $key]
    incr placed
}
if {$placed != 16} {
    utl::error FLW 901 "placed $placed cache macros, expected 16"
}
