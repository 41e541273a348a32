# Static IR drop of the routed grid: power at the typical corner with a fixed activity, the
# SRAMs at the power that the specification gives them, each rail fed at the bumps of
# signoff/feed.toml (IR_FEED names another such file, or "straps" for every M9 strap)

source [file dirname [info script]]/settings.tcl
read_design final {typical TT}
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the
# extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set_power_activity -input -activity $ir_activity
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_power $master] / 1000.0}]
    }
}

file mkdir $build/reports
report_power > $build/reports/power.txt
set supply [expr {[dict get $supply_volts TT]}]
# Feed points of each rail, from the power sources of the sign-off configuration
set feed [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "signoff/feed.toml"}]
set sources {}
if {$feed ne "straps"} {
    set net ""
    foreach line [split [read [open $feed]] \n] {
        if {[regexp {^sources\.(\w+)} $line -> net]} continue
        foreach {- x y} [regexp -all -inline {\[\"M9\", ([0-9.]+), ([0-9.]+)\]} $line] {
            dict lappend sources $net [list $x $y]
        }
    }
}
set report [open $build/reports/ir.txt w]
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    if {$feed eq "straps"} {
        analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/reports/ir_$net.csv
    } else {
        set file [open $build/reports/ir_$net.vsrc w]
        foreach point [dict get $sources $net] { puts $file "[lindex $point 0], [lindex $point 1], 1.0, $volts" }
        close $file
        analyze_power_grid -net $net -vsrc $build/reports/ir_$net.vsrc -voltage_file $build/reports/ir_$net.csv
    }
    set worst 0.0
    set csv [open $build/reports/ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $csv
    puts $report [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
close $report
puts [exec cat $build/reports/power.txt]
puts [exec cat $build/reports/ir.txt]
