# Stage reports: slack, utilization, cell mix and the worst paths by unit

# The unit of a pin is the first level of its instance, and the second where that is an
# indexed copy such as a correlator slice
proc unit_of {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {![string match */* $name]} { return "(ports)" }
    set levels [split [string range $name 0 [expr {[string last / $name] - 1}]] .]
    if {[llength $levels] == 1} { return "(top)" }
    set unit [lindex $levels 0]
    if {[llength $levels] > 2 && [regsub {\[\d+\]$} [lindex $levels 1] {[*]} copy]} { append unit .$copy }
    return $unit
}

proc logic_depth {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {![string match */* $name]} continue
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[lindex $cells end] ne $inst} { lappend cells $inst }
    }
    expr {max(0, [llength $cells] - 1)}
}

proc report_stage {stage} {
    set file [open $::build/reports/$stage.txt w]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Utilization: cells, taps and repair buffers over the core less macros with the part of
    # their halos that lies inside the core
    set core [$block getCoreArea]
    set halo [expr {round($::sram_halo * $dbu)}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set flavour {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set across [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
            set along [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
            set macro_area [expr {$macro_area + $across * double($along) / $dbu / $dbu}]
            continue
        }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr flavour $vt }
    }
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]

    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set whs [sta::worst_slack -min]
    puts $file [format "stage %s" $stage]
    puts $file [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (%s clocks)" $wns $tns $whs [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]]
    puts $file [format "cells %d, cell area %.1f um2, utilization %.1f%% of %.1f um2" $cells $cell_area $utilization [expr {$core_area - $macro_area}]]
    puts $file [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
        [dict get $flavour L] [dict get $flavour R] [dict get $flavour SL] [expr {100.0 * [dict get $flavour SL] / $cells}]]

    # Worst setup path of each unit, by the unit of its endpoint
    set worst {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set unit [unit_of [get_property $path_end endpoint]]
        if {[dict exists $worst $unit]} continue
        dict set worst $unit $path_end
    }
    puts $file "\nworst setup path by unit of the endpoint (slack ps, logic depth, start, end)"
    dict for {unit path_end} $worst {
        puts $file [format "  %-28s %8.1f %3d  %s -> %s" $unit [get_property $path_end slack] [logic_depth $path_end] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $file

    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $::build/reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::build/reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/${stage}_limits.txt
    puts [exec cat $::build/reports/$stage.txt]
}

# Clock arrival at each corner: the mean at the registers of each clock, and the registers on port
# paths that lie farthest from their clock's mean, which sign-off holds to 30 ps
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return {}
}

proc report_clocks {stage} {
    set file [open $::build/reports/${stage}_clocks.txt w]
    set means {}
    foreach corner [dict keys $::corners] {
        foreach clock {clk axi_clk} { dict set means $corner $clock [mean_clock_arrival $clock $corner] }
        puts $file [format "%-5s mean arrival: clk %.1f ps, axi_clk %.1f ps (gated branch %+.1f ps)" $corner \
            [dict get $means $corner clk] [dict get $means $corner axi_clk] \
            [expr {[dict get $means $corner axi_clk] - [dict get $means $corner clk]}]]
    }

    set registers {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk scan_en}} continue
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach pin $ends {
            set inst [get_cells -of_objects $pin]
            if {$inst eq "" || [get_property $inst is_macro]} continue
            set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
            if {$clock_pin ne ""} { dict set registers [get_full_name $clock_pin] $name }
        }
    }
    set worst {}
    dict for {pin_name port} $registers {
        set pin [get_pins $pin_name]
        foreach corner [dict keys $::corners] {
            lassign [clock_pin_arrival $pin $corner] clock time
            if {$clock eq "" || ![dict exists $means $corner $clock]} continue
            set off [expr {$time - [dict get $means $corner $clock]}]
            lappend worst [list [expr {abs($off)}] $off $corner $port $pin_name]
        }
    }
    puts $file "\nregisters on port paths: [dict size $registers]; farthest from the mean (ps, corner, port, register)"
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 14] {
        lassign $entry size off corner port pin_name
        puts $file [format "  %+7.1f  %-5s %-22s %s" $off $corner $port $pin_name]
    }
    close $file
    puts [exec cat $::build/reports/${stage}_clocks.txt]
}
