# Asynchronous resets

set resets [get_ports {rst_n s_axi_aresetn}]
set_input_delay 0 -clock clk $resets

# rst_n and s_axi_aresetn change at any time and each enters a two-flop synchronizer on clk.
# Their paths keep a bound of half a core cycle at 833 ps from pin to first stage, with no clock
# edge.
set_max_delay 416 -ignore_clock_latency -from $resets
# The synchronizer takes the value at any edge, so no hold check applies to these inputs.
set_false_path -hold -from $resets
