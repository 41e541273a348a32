# Static IR drop of the routed grid at the typical corner, each rail fed at the bumps of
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

# IR_LAYER_SCALE (such as "M5 0.01 V4 0.01") scales layers' resistance, to find where the drop
# builds up
if {[info exists ::env(IR_LAYER_SCALE)]} {
    foreach {name scale} $::env(IR_LAYER_SCALE) {
        set layer [[ord::get_db_tech] findLayer $name]
        $layer setResistance [expr {[$layer getResistance] * $scale}]
    }
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Activity: a fixed input activity, or the toggles of a workload run (IR_SAIF, with the design's
# instance in it as IR_SAIF_SCOPE)
set saif [expr {[info exists ::env(IR_SAIF)] ? $::env(IR_SAIF) : ""}]
if {$saif eq ""} {
    set_power_activity -input -activity [expr {[info exists ::env(IR_INPUT_ACTIVITY)] ? $::env(IR_INPUT_ACTIVITY) : $ir_activity}]
} else {
    read_saif -scope $::env(IR_SAIF_SCOPE) $saif
}

# SRAM power: the specification's figure in place of the view's own (IR_SRAM_POWER=spec), or on
# top of it as sign-off counts it (added)
set reports [expr {[info exists ::env(IR_REPORTS)] ? $::env(IR_REPORTS) : "$build/reports"}]
file mkdir $reports
report_power > $reports/power.txt
set sram_mode [expr {[info exists ::env(IR_SRAM_POWER)] ? $::env(IR_SRAM_POWER) : "spec"}]
if {$sram_mode ni {spec added}} { error "ir: IR_SRAM_POWER is spec or added, not $sram_mode" }
set sram_total 0.0
set view_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_power $master]} continue
    set power [expr {[dict get $sram_power $master] / 1000.0}]
    set view [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set view_total [expr {$view_total + $view}]
    if {$sram_mode eq "added"} { set power [expr {$power + $view}] }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set sram_total [expr {$sram_total + $power}]
}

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
set report [open $reports/ir.txt w]
puts $report [format "power: cells %.1f mW, SRAMs %.1f mW (%s; their views give %.1f mW)" \
    [expr {1000 * ([lindex [sta::design_power [sta::cmd_scene]] 3] - $view_total)}] [expr {1000 * $sram_total}] \
    $sram_mode [expr {1000 * $view_total}]]
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    if {$feed eq "straps"} {
        analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
    } else {
        set file [open $reports/ir_$net.vsrc w]
        foreach point [dict get $sources $net] { puts $file "[lindex $point 0], [lindex $point 1], 1.0, $volts" }
        close $file
        analyze_power_grid -net $net -vsrc $reports/ir_$net.vsrc -voltage_file $reports/ir_$net.csv
    }
    set worst 0.0
    set csv [open $reports/ir_$net.csv]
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
puts [exec cat $reports/power.txt]
puts [exec cat $reports/ir.txt]
