# AXI4-Lite and interrupt on axi_clk (north)
#
# 1.1 ns outside leaves about 745 ps for an input and 705 ps for an output inside the block.
# A clk flop can launch one core cycle before the capturing axi_clk edge, where 1.1 ns no
# longer fits, so every output and irq leaves an axi_clk flop.

set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max 1100 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
