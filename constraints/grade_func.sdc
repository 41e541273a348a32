# Functional mode of the 1.2 GHz grade

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

source $here/grade_clocks_func.sdc
source $here/boundary.sdc

# Scan is off in functional operation: the scan muxes pass D and the AXI gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# The SoC's port delays stay those of 1.0 GHz, in ps
source $here/core_ports.sdc
source $here/axi_ports.sdc
source $here/grade_reset_ports.sdc
source $here/grade_scan_ports.sdc
