# Metal change, timing as routed: the worst slack through each touched net, at one corner and
# mode a session (setup at the slow corner, hold at the fast one). No repair follows, so a
# negative slack stops the flow.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metal_read.tcl
set corner $::env(METAL_CORNER)
set mode $::env(METAL_MODE)
read_layout $::env(METAL_DEF) $corner
read_sdc constraints/atic_$mode.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set check [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set report [open $::env(METAL_REPORT) w]
set worst [expr {$corner eq "slow" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
puts $report [format "%s %s %s: design's worst %.1f ps" $mode $corner $kind $worst]

set failed 0
foreach line [split [string trim [read [open $::env(METAL_TOUCHED)]]] \n] {
    lassign [split $line \t] name reason
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        puts $report [format "%-32s %-32s %8s" $name $reason -]
        continue
    }
    set slack ""
    foreach iterm [$net getITerms] {
        set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set value [get_property $pin $check]
        if {$value eq "" || $value eq "INF" || abs($value) > 1e20} continue
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    if {$slack eq ""} {
        puts $report [format "%-32s %-32s untimed" $name $reason]
        continue
    }
    puts $report [format "%-32s %-32s %8.1f" $name $reason $slack]
    if {$slack < 0} { incr failed }
}
close $report
if {$failed} { error "metal_timing: $failed touched nets fail $kind in $mode mode at the $corner corner" }
