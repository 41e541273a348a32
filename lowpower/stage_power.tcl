# Power of a layout stage at the typical corner on the workload's activity, by the timer's groups,
# with each SRAM counted as sign-off counts it: its view's own power plus the specification's figure

source flow/settings.tcl
set threads $::env(MEASURE_THREADS)
set stage $::env(MEASURE_STAGE)
read_design $stage {typical TT}
if {$stage ne "6_place"} { set ::clock_tree_built 1 }
read_constraints
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl

# Parasitics: extracted from the routed wires, else estimated from the placement as the stage
# itself estimated them
if {$stage eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

read_saif -scope $::env(MEASURE_SAIF_SCOPE) $::env(MEASURE_SAIF)
report_activity_annotation

# The specification's SRAM power, from the [power.macro_mw] table of the limits file
set macro_mw {}
set section ""
foreach line [split [read [open $::env(MEASURE_LIMITS)]] \n] {
    regsub {#.*} $line "" line
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> name value]} {
        dict set macro_mw $name $value
    }
}
if {![dict size $macro_mw]} { error "stage_power: no \[power.macro_mw\] figures in $::env(MEASURE_LIMITS)" }

set out $::env(MEASURE_OUT)
report_power > [file rootname $out]_report.txt

set view_mw 0.0
set added_mw 0.0
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} continue
    if {![dict exists $macro_mw $master]} { error "stage_power: no specification figure for $master" }
    set view_mw [expr {$view_mw + 1000 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]}]
    set added_mw [expr {$added_mw + [dict get $macro_mw $master]}]
    incr srams
}

# Groups in the order that the timer gives them, each as internal, switching, leakage and total
set file [open $out w]
set values [sta::design_power [sta::cmd_scene]]
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    lassign [lrange $values $index [expr {$index + 3}]] internal switching leakage total
    puts $file [format "%s %.4f %.4f %.4f %.4f" $group [expr {1000 * $internal}] [expr {1000 * $switching}] \
        [expr {1000 * $leakage}] [expr {1000 * $total}]]
}
puts $file [format "sram_views %.4f" $view_mw]
puts $file [format "sram_added %.4f" $added_mw]
puts $file "srams $srams"
close $file
puts [exec cat $out]
