# Table of release 1.0's nets for the metal change: driver, place, worst slack through the net
# and the layers of its wires, at one corner a session (slow for setup, fast for hold)

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metal_read.tcl
set corner $::env(METAL_CORNER)
read_layout $::env(METAL_DEF) $corner
read_sdc constraints/atic_func.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set check [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set table [open $::env(METAL_TABLE) w]
puts $table [join {net driver master x y loads slack layers length} \t]

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set driver ""
    set master ""
    set x ""
    set y ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver "[$inst getName]/[[$iterm getMTerm] getName]"
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            set x [format %.3f [expr {$x / double($dbu)}]]
            set y [format %.3f [expr {$y / double($dbu)}]]
        }
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ($driver eq "" ? 0 : 1)}]

    # Worst slack of any path through the net, at its driver
    set slack ""
    if {$driver ne ""} {
        set pin [get_pins [string map {[ \\[ ] \\]} $driver]]
    } else {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin]} {
        set value [get_property $pin $check]
        if {$value ne "" && $value ne "INF" && abs($value) < 1e20} { set slack [format %.1f $value] }
    }

    set layers {}
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [format %.2f [expr {[$wire getLength] / double($dbu)}]]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
        }
    }
    puts $table [join [list $name $driver $master $x $y $loads $slack [join [lsort [dict keys $layers]] ,] $length] \t]
}
close $table
