# Ports on clk: front end and detector (west), lookup (east), AXI clock enable (north)
#
# Budgets count from the mean clock arrival at the registers. After clock-to-output, setup,
# uncertainty and 5% OCV, the paths inside the block keep about 495 ps (fe_), 395 ps (det_),
# 445 ps (lookup_index) and 405 ps (lookup_word), so every port has its register next to its pin.

set outside [at_mean_arrival clk]

set front_end [get_ports {fe_sample0[*] fe_sample1[*] fe_track[*] fe_sync fe_valid}]
set_input_delay {*}$outside -max 400 $front_end
set_input_delay {*}$outside -min 0 $front_end

set detector [get_ports {det_decision[*] det_valid}]
set_input_delay {*}$outside -max 500 $detector
set_input_delay {*}$outside -min 0 $detector

set lookup_in [get_ports {lookup_index[*] lookup_valid}]
set_input_delay {*}$outside -max 450 $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in

set lookup_out [get_ports {lookup_word[*] lookup_word_valid}]
set_output_delay {*}$outside -max 450 $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# axi_clk_en reaches the clock gate's enable and the register file's copy of it.
set_input_delay {*}$outside -max 500 [get_ports axi_clk_en]
set_input_delay {*}$outside -min 0 [get_ports axi_clk_en]
