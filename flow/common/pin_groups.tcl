# PORTS BY GROUP
# Bus bits in index order, so that a group's pins run along the edge in the order of its bits.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_full_name $port }]
        foreach name [lsort -command compare_bits $found] { if {$name ni $names} { lappend names $name } }
    }
    return $names
}

proc compare_bits {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}
}

proc edge_group {edge from to patterns} {
    set_io_pin_constraint -group -order -pin_names [ports_in_order $patterns] -region $edge:$from-$to
}
