# Drivers, loads and on-chip variation, the same in every mode

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate than the cells. A design
# with other macros names them in sram_masters before these constraints are read.
if {![info exists sram_masters]} { set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128} }
foreach sram $sram_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}
