# Functional clocks of the 1.2 GHz grade: core clock at 833 ps and the AXI clock made from it by
# the clock gate, at 600 MHz

create_clock -name clk -period 833 [get_ports clk]

# As at 1.0 GHz, the SoC raises axi_clk_en in the core cycle before each rising edge of the AXI
# clock, so edges 1, 2 and 5 of clk give its waveform.
set axi_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match *u_axi_clock_gate* [get_full_name $gate]]} { lappend axi_gate $gate }
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
