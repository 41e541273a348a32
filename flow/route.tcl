# Filler in every row, detailed route and antenna check; the routed database is saved before
# extraction, which would drop the router's patches

source [file dirname [info script]]/settings.tcl
read_design 8_grt $corners
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

filler_placement $fill_cells
global_connect
check_placement

file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.rpt
check_stage
save_stage 9_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file dirname [info script]]/report.tcl
report_stage route
report_clocks route
