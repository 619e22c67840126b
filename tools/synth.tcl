# gatesyn tools/synth.tcl TOP FILELIST SDC OUTPUT_DIR
# Libraries in reading order come from SYNTH_LIBS, black boxes from SYNTH_BLACKBOXES, and the file list's
# paths count from SYNTH_SOURCE_ROOT.

lassign $argv top filelist sdc out
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
proc read_file_list {path} {
    set files {}
    set includes {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {(//|#).*$} $line {}]]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
            lappend includes {*}[split [string trimright $folder +] +]
        } elseif {[regexp {^-f\s+(\S+)$} $line -> nested]} {
            lassign [read_file_list $nested] more_files more_includes
            lappend files {*}$more_files
            lappend includes {*}$more_includes
        } else {
            lappend files $line
        }
    }
    close $handle
    list $files $includes
}
lassign [read_file_list $filelist] files includes
set root $::env(SYNTH_SOURCE_ROOT)
set files [lmap path $files { file join $root $path }]
set includes [lmap path $includes { file join $root $path }]
set options {}
foreach folder $includes { lappend options -include $folder }
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$files

# Registers pair by name with the RTL, for sign-off's RTL comparison and for equivalence checking.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules so that cells are counted by unit; logic is still optimised across them.
set_keep_hierarchy -all -across

# Cells that the RTL places by name, such as the revision's tie cells, stay with their nets, so that a metal-only
# change can re-tie them.
foreach pattern [expr {[info exists ::env(SYNTH_KEEP_CELLS)] ? $::env(SYNTH_KEEP_CELLS) : {}}] {
    set cells [get_cells -hierarchical $pattern]
    if {[llength $cells] == 0} {
        error "SYNTH_KEEP_CELLS: $pattern matches no cell"
    }
    set_dont_touch $cells
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells]]
}

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/synth.v
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
