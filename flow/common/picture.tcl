# A picture of a level, drawn from its DEF. PICTURE_HIDE names layers left out, such as a top's supply straps,
# which would cover the whole die.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach layer $::env(PICTURE_HIDE) { lappend options -display_option [list Layers/$layer false] }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
