# First global placement, by wire length alone, to give the scan stitch its flop places

source [file dirname [info script]]/settings.tcl
read_design 3_scan

# A design may place some registers first (register_places names its script)
if {[info exists register_places]} { source $register_places }

global_placement -density $place_density -random_seed $place_seed
save_stage 4_place_initial
