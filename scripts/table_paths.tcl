# Slack of the tap table's write-data and read paths at the slow corner, for the ECO's record
#
#   TABLE_BUILD  folder of the layout (final.odb)

source [file dirname [info script]]/../flow/settings.tcl
set build $::env(TABLE_BUILD)
read_design final {slow SS}
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

foreach macro {u_tap_table.u_ram_table_0.u_macro u_tap_table.u_ram_table_1.u_macro} {
    set data [get_pins -quiet "$macro/wd_in*"]
    set read [get_pins -quiet "$macro/rd_out*"]
    if {![llength $data] || ![llength $read]} { error "table_paths: no pins on $macro" }
    foreach {label pins direction} [list "write data" $data -to "read data" $read -from] {
        set path [find_timing_paths $direction $pins -path_delay max -group_path_count 1]
        set slack [get_property [lindex $path 0] slack]
        set end [get_full_name [get_property [lindex $path 0] endpoint]]
        puts [format "table_paths: %s %s: setup slack %.1f ps at %s" $macro $label $slack $end]
    }
}
set bit [get_pins {u_tap_table.u_ram_table_1.u_macro/wd_in[127]}]
set path [find_timing_paths -to $bit -path_delay max -group_path_count 1]
puts [format "table_paths: bit 255 write data: setup slack %.1f ps from %s" [get_property [lindex $path 0] slack] \
    [get_full_name [get_property [lindex $path 0] startpoint]]]
