# Layout flow: functional clocks with scan_en left free, so that shift paths get hold repair

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

source $here/clocks_func.sdc
source $here/boundary.sdc
source $here/core_ports.sdc
source $here/axi_ports.sdc
source $here/reset_ports.sdc
source $here/scan_ports.sdc
