# Release 3.0's trial reading of a stage at the slow corner in functional mode: the tap table's
# paths around the one macro, and the global route's congestion markers at its pin field
#
#   TRIAL_BUILD  folder of the layout
#   TRIAL_STAGE  its stage (8_grt: wires from the global route)

source [file dirname [info script]]/../flow/settings.tcl
set build $::env(TRIAL_BUILD)
set stage $::env(TRIAL_STAGE)
read_design $stage {slow SS}
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing

proc worst {label args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "trial paths: no path for $label" }
    set path [lindex $paths 0]
    puts [format "trial paths: %-34s %7.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set macro u_tap_table.u_ram_table.u_macro
set registers {}
foreach kind {read stored lookup} {
    dict set registers $kind [get_pins -quiet "u_tap_table.${kind}_word_q*/D"]
    if {![llength [dict get $registers $kind]]} { error "trial paths: no $kind word registers" }
}

# Lookup: index in, address out, word through the read and lookup registers to the east pins
worst "lookup index to its register" -from [get_ports lookup_index*]
worst "lookup register to the address" -to [get_pins $macro/addr_in*]
worst "macro read to the read word" -from [get_pins $macro/rd_out*] -to [dict get $registers read]
worst "macro read to the stored word" -from [get_pins $macro/rd_out*] -to [dict get $registers stored]
worst "read word to the lookup word" -to [dict get $registers lookup]
worst "lookup word to its pins" -to [get_ports lookup_word*]

# Parity: partial sums west of the read register, then the flag
worst "read word to the partial parity" -to [get_pins u_tap_table.partial_parity*/D]
worst "partial parity to the flag" -to [get_pins u_tap_table.parity_fail_q*/D]

# Write side
worst "write data to the macro" -to [get_pins $macro/wd_in*]
worst "enables to the macro" -to [get_pins [list $macro/we_in $macro/ce_in]]

# Global route congestion markers at the pin field: the channel and the register strip west of
# the macro's halo, along the macro's height
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set box [[$block findInst $macro] getBBox]
set field [list [expr {[$box xMin] / double($dbu) - $sram_halo - $table_channel - 8.0}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
set markers 0
set inside 0
foreach category [$block getMarkerCategories] {
    if {![string match "Global route*" [$category getName]]} continue
    foreach marker [$category getAllMarkers] {
        incr markers
        set marker_box [$marker getBBox]
        set x [expr {([$marker_box xMin] + [$marker_box xMax]) / 2.0 / $dbu}]
        set y [expr {([$marker_box yMin] + [$marker_box yMax]) / 2.0 / $dbu}]
        if {$x >= [lindex $field 0] && $x <= [lindex $field 2] && $y >= [lindex $field 1] && $y <= [lindex $field 3]} { incr inside }
    }
}
puts [format "trial paths: global route markers %d in all, %d at the pin field (%.1f %.1f %.1f %.1f um)" $markers $inside {*}$field]
