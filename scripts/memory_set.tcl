# usage: tclsh scripts/memory_set.tcl PLATFORM_DIR OUTPUT.mk

lassign $argv platform output
set withdrawn {fakeram_256x128}

# MEMORIES OF THE PLATFORM
set names {}
foreach lef [lsort [glob -nocomplain -directory $platform/lef fakeram*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        puts "memory set: $name left out, withdrawn by the memory release"
        continue
    }
    set lib $platform/lib/NLDM/$name.lib
    if {![file exists $lib]} {
        puts stderr "memory set: $name has a LEF but no Liberty view"
        exit 1
    }
    lappend names $name
    set lefs($name) [file normalize $lef]
    set libs($name) [file normalize $lib]
}
if {![llength $names]} {
    puts stderr "memory set: no memory found under $platform"
    exit 1
}

# MAKE INCLUDE
file mkdir [file dirname $output]
set out [open $output.part w]
puts $out "MEMORY_NAMES = $names"
foreach name $names {
    puts $out "MEMORY_LEF_$name = $lefs($name)"
    puts $out "MEMORY_LIB_$name = $libs($name)"
}
close $out
file rename -force $output.part $output
puts "memory set: [llength $names] memories in $output"
