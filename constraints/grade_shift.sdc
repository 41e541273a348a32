# Scan shift mode of the 1.2 GHz grade, at 10 ns as at 1.0 GHz

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

source $here/clocks_shift.sdc
source $here/boundary.sdc

# Shifting holds scan_en high: the scan muxes pass SI, and the AXI gate passes every clk edge.
set_case_analysis 1 [get_ports scan_en]

source $here/shift_ports.sdc
source $here/grade_reset_ports.sdc
