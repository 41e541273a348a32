# A layout for the metal change's tables and checks, read from its DEF at one corner as sign-off
# reads it: slack read from release 1.0's .odb came out a few ps apart from its DEF's

proc read_layout {def corner} {
    foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::sram_lefs] { read_lef $lef }
    define_corners $corner
    foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] { read_liberty -corner $corner $lib }
    read_def $def
    set_thread_count $::threads
    set ::clock_tree_built 1
}
