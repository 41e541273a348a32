# Functional clocks: core clock at 1.0 GHz and the AXI clock made from it by the clock gate

create_clock -name clk -period 1000 [get_ports clk]

# The SoC raises axi_clk_en in the core cycle before each rising edge of its 500 MHz AXI clock,
# so the gate passes every second core edge. Edges 1, 2 and 5 of clk give that waveform.
set axi_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match *u_axi_clock_gate* [get_full_name $gate]]} { lappend axi_gate $gate }
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
