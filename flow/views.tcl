# Hand-off views of the final layout: a timing model at each corner, parasitics, constraints
# and the block LEF. One corner a session, because a model written with several corners loaded
# takes clock-to-output times from the slow one.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_read.tcl
set corner $::env(VIEW_CORNER)
read_final $corner [dict get {slow SS typical TT fast FF} $corner]
read_sdc [dict get $mode_sdc func]

# The SDC's input drivers stand outside the block, so the model leaves them out
set_drive 0 [all_inputs]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_timing_model -corner $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib

# The kit has one set of extraction rules, so the parasitics of every corner are the same
write_spef $build/views/${design}_$corner.spef

# The LEF keeps the M7 stripes open to the SoC's buses and obstructs only the M7 that the block's
# wires and via stacks take
if {$corner eq "slow"} {
    foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
    write_abstract_lef $build/views/$design.lef
}
