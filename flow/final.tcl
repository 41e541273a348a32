# Final views of the routed design: database and DEF for sign-off, and the netlist without fill,
# decap and taps

source [file dirname [info script]]/settings.tcl
read_design 9_route
check_placement
global_connect
save_stage final

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/final.v
