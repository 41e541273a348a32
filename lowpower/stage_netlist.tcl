# Netlist of a layout stage without fill, decap and taps, for the workload's activity

source flow/settings.tcl
set threads $::env(MEASURE_THREADS)
read_design $::env(MEASURE_STAGE)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(MEASURE_NETLIST)
