set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# FLOPS TO SWAP
# The synchronisers named in SCAN_EXCLUDE stay plain flops.
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} continue
    lappend flops [list $inst $drive $vt]
}

# SWAP
# The scan flop of the same drive and threshold has the same inverted-only output, so the logic is unchanged.
foreach flop $flops {
    lassign $flop inst drive vt
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
}
utl::info FLW 910 "scan: [llength $flops] flip-flops swapped for scan flops"
