# Scan ports at half the 833 ps cycle on clk
#
# They carry nothing in functional operation. In the layout flow, where scan_en is free, this
# budget also sizes the scan_en tree.

set outside [at_mean_arrival clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 416 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 416 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
