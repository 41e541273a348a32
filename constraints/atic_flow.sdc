# Layout flow: functional clocks with scan_en left free, so that shift paths get hold repair

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

source $here/clocks_func.sdc
source $here/boundary.sdc
source $here/core_ports.sdc
source $here/axi_ports.sdc
source $here/reset_ports.sdc
source $here/scan_ports.sdc

# scan_en is held at 0 in functional operation and at 1 while shifting, and changes only between
# test phases, on the tester's 10 ns shift cycle. Its paths therefore get ten core cycles for
# setup, so that a 1 GHz budget does not size its tree. The hold multicycle of 9 puts the hold
# check back at the launching edge, the ordinary check, which the setup multicycle alone would
# move nine cycles later. The sign-off modes hold it by case analysis instead.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]
