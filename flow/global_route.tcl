# Global route with the M7 reservation as routing blockages, repair on routed wires, antenna check

source [file dirname [info script]]/settings.tcl
read_design 7_cts $corners
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
file mkdir $build/reports
global_route -verbose -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

check_antennas -report_file $build/reports/antenna_global.rpt
global_connect
check_stage
save_stage 8_grt

estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
report_stage grt
report_clocks grt
