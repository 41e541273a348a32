# Clock arrival at the register clock pins of a routed layout, at one corner
#
#   LATENCY_CORNER  slow, typical or fast
#   LATENCY_DEF     the routed DEF (build/eco/final.def by default)
#   LATENCY_SPEF    its parasitics (build/eco/views/atic_slow.spef by default)

source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(LATENCY_CORNER)
set def [expr {[info exists ::env(LATENCY_DEF)] ? $::env(LATENCY_DEF) : "build/eco/final.def"}]
set spef [expr {[info exists ::env(LATENCY_SPEF)] ? $::env(LATENCY_SPEF) : "build/eco/views/atic_slow.spef"}]

foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $corner]] { read_liberty $lib }
read_def $def
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
set_propagated_clock [all_clocks]

# One set of extraction rules serves every corner
read_spef $spef

# Early and late arrival of the rising clock edge at a pin, after the edge at the clk port
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock $early $late]
    }
    return {}
}

# Rising-edge registers by clock, the SRAMs apart; each pin midway between early and late
set times {}
set sram_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    lassign $arrival clock early late
    set time [expr {($early + $late) / 2}]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_times $time
    } else {
        dict lappend times $clock $time
    }
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%5d pins, min %.1f, mean %.1f, max %.1f, spread %.1f ps" [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}
dict for {clock values} $times {
    puts [format "latency %-7s %-7s %s" $corner $clock [summary $values]]
}
puts [format "latency %-7s %-7s %s" $corner all [summary [concat {*}[dict values $times]]]]
puts [format "latency %-7s %-7s %s" $corner sram [summary $sram_times]]

# The tap-word path at the east edge: clock at its output register, and the word at the pin
set word [get_ports {lookup_word[0]}]
set register [get_cells -of_objects [get_fanin -to $word -startpoints_only]]
set register_clock [get_pins -of_objects $register -filter "is_register_clock == 1"]
lassign [rise_arrival $register_clock] -> clock_early clock_late
with_output_to_variable text [list report_arrival -digits 3 $word]
regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late
puts [format "latency %-7s lookup_word\[0\] from %s, early:late: clock at the register %.1f:%.1f ps" \
    $corner [get_full_name $register] $clock_early $clock_late]
puts [format "latency %-7s lookup_word\[0\] at the pin rise %.1f:%.1f, fall %.1f:%.1f ps" \
    $corner $rise_early $rise_late $fall_early $fall_late]
