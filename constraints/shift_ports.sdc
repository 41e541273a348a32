# Every timed port in shift, on clk at 40% of the 10 ns period
#
# The AXI flops run on clk through the open gate, so the AXI ports count from clk here too.

set outside [at_mean_arrival clk]

set shift_inputs [get_ports {fe_* det_* lookup_index[*] lookup_valid axi_clk_en scan_en scan_in[*]
    s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set shift_outputs [get_ports {lookup_word[*] lookup_word_valid scan_out[*]
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid irq}]
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
