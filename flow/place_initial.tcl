# First global placement, by wire length alone, to give the scan stitch its flop places

source [file dirname [info script]]/settings.tcl
read_design 3_scan

global_placement -density $place_density -random_seed $place_seed
save_stage 4_place_initial
