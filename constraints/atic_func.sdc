# Functional mode

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

source $here/clocks_func.sdc
source $here/boundary.sdc

# Scan is off in functional operation: the scan muxes pass D and the AXI gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source $here/core_ports.sdc
source $here/axi_ports.sdc
source $here/reset_ports.sdc
source $here/scan_ports.sdc
