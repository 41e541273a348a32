# Timing-driven placement from the stitched design: global placement, repair, legal placement

source [file dirname [info script]]/settings.tcl
read_design 5_stitch
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use

# Every port that switches meets a buffer of its own first
buffer_ports -inputs -outputs

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
source [file dirname [info script]]/spares.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect
check_stage

save_stage 6_place

# Reports at the slow corner, with the SDC's derates and uncertainty and estimated wires: first
# as the flow times it, then in functional mode, where scan_en is low
file mkdir $build/reports
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage place
set_case_analysis 0 [get_ports scan_en]
report_stage place_func
