# The final layout as sign-off reads it, from its DEF. A DEF holds no layer resistance, and a
# database holds whatever its last session set (a layout read from a DEF in the metal change
# holds none), so the kit's values are set here. Without them the extractor guesses them from
# the wire widths, about a third above the kit's.

proc read_final {{corner ""} {tag ""}} {
    foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::sram_lefs] { read_lef $lef }
    if {$corner eq ""} {
        foreach lib $::libs { read_liberty $lib }
    } else {
        define_corners $corner
        foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
    }
    read_def $::build/final.def
    set_thread_count $::threads
    source $::platform/setRC.tcl
    set ::clock_tree_built 1
}
