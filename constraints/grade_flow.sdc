# Layout flow of the 1.2 GHz grade: functional clocks with scan_en left free, so that shift paths
# get hold repair

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

source $here/grade_clocks_func.sdc
source $here/boundary.sdc
source $here/core_ports.sdc
source $here/axi_ports.sdc
source $here/grade_reset_ports.sdc
source $here/grade_scan_ports.sdc

# scan_en changes only between test phases, on the tester's 10 ns shift cycle, so its paths get
# twelve core cycles for setup. The hold multicycle of 11 puts the hold check back at the
# launching edge, the ordinary check, which the setup multicycle alone would move eleven cycles
# later. The sign-off modes hold it by case analysis instead.
set_multicycle_path -setup 12 -from [get_ports scan_en]
set_multicycle_path -hold -end 11 -from [get_ports scan_en]
