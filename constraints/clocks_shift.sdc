# Shift clock: clk at 100 MHz. The clock gate is held open by scan_en, so the AXI flops run on
# clk itself and no divided clock is defined.

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
