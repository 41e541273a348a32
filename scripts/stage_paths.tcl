# Worst setup path of each pass stage and of each port group at the slow corner, functional mode
#
#   PATHS_BUILD   folder of the layout
#   PATHS_STAGE   6_place (estimated wires, ideal clocks) or final (extracted, propagated clocks)
#   PATHS_REPORT  the table

source [file dirname [info script]]/../flow/settings.tcl
set build $::env(PATHS_BUILD)
set stage $::env(PATHS_STAGE)
read_design $stage {slow SS}
if {$stage eq "final"} { set ::clock_tree_built 1 }
read_constraints
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
if {$stage eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]

# Pass stages by their registers, port groups by their ports
set groups {
    "filter products"       -to   {u_correlator_array.slice*.u_slice.upper_product* u_correlator_array.slice*.u_slice.lower_product*}
    "filter sum, first"     -to   {u_aligner.partial_sum* u_aligner.partial_carry*}
    "filter sum, second"    -to   {u_aligner.cancellation*}
    "error"                 -to   {u_aligner.error0* u_aligner.error1*}
    "error broadcast"       -to   {u_aligner.broadcast_stage*}
    "correlator products"   -to   {u_correlator_array.slice*.u_slice.*_correlation*}
    "accumulate"            -to   {u_correlator_array.slice*.u_slice.upper_sum* u_correlator_array.slice*.u_slice.lower_sum*}
    "tap update"            -to   {u_tap_update.*}
    "fe_ in"                -from {fe_*}
    "det_ in"               -from {det_*}
    "lookup_index in"       -from {lookup_index* lookup_valid}
    "lookup_word out"       -to   {lookup_word*}
    "AXI in"                -from {s_axi_aw* s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_w* s_axi_bready s_axi_rready}
    "AXI out"               -to   {s_axi_* irq}
    "axi_clk_en"            -from {axi_clk_en}
}

proc group_pins {direction patterns} {
    set pins {}
    foreach pattern $patterns {
        if {[string match u_* $pattern]} {
            foreach cell [get_cells -quiet $pattern] {
                if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
                lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && is_register_clock == 0"]
            }
        } else {
            set ports [get_ports -quiet $pattern]
            lappend pins {*}[get_ports -quiet -filter [expr {$direction eq "-from" ? "direction == input" : "direction == output"}] $pattern]
        }
    }
    return $pins
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%s at SS, functional mode, clk %.0f ps (slack, data path delay and logic depth in ps and cells)" $stage $period]
puts $report [format "%-22s %8s %8s %5s  %s" group slack delay depth path]
foreach {name direction patterns} $groups {
    set pins [group_pins $direction $patterns]
    if {![llength $pins]} { error "stage_paths: no pins for $name" }
    set path [lindex [find_timing_paths $direction $pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "stage_paths: no path for $name" }
    set points [get_property $path points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    set cells {}
    foreach point $points {
        set pin_name [get_full_name [get_property $point pin]]
        if {![string match */* $pin_name]} continue
        set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        if {[lindex $cells end] ne $inst} { lappend cells $inst }
    }
    puts $report [format "%-22s %8.1f %8.1f %5d  %s -> %s" $name [get_property $path slack] \
        [expr {$end_arrival - $start_arrival}] [expr {max(0, [llength $cells] - 1)}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $::env(PATHS_REPORT)]
