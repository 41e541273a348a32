# Hand-off constraints of one mode, as the timer reads them, sources and helpers resolved

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_read.tcl
set mode $::env(VIEW_MODE)
read_final
read_sdc [dict get $mode_sdc $mode]
file mkdir $build/views
write_sdc $build/views/${design}_$mode.sdc
