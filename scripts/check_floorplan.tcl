# Floorplan and scan check of a placed design against the plan's targets
#
#   CHECK_DEF   the placed (or routed) DEF; default the flow's placed design
# Prints one line a check and ends with a count; exits 1 if any check fails.

source [file dirname [info script]]/../flow/settings.tcl
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/6_place.def"}]
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set passed 0
set failed 0
proc verdict {name faults {figure ""}} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL  $name: [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}], such as [join [lrange $faults 0 2] {; }]"
    } else {
        incr ::passed
        puts "ok    $name $figure"
    }
}
proc um {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Macros and their plan: masters, orientation, edges
set plan {
    {u_ram_upper_([02])\.u_macro$} fakeram_256x64 MY north
    {u_ram_upper_([13])\.u_macro$} fakeram_256x64 R0 north
    {u_ram_lower_([02])\.u_macro$} fakeram_256x64 MY south
    {u_ram_lower_([13])\.u_macro$} fakeram_256x64 R0 south
    {u_ram_main_([02])\.u_macro$} fakeram_256x64 MY west
    {u_ram_main_([13])\.u_macro$} fakeram_256x64 R0 -
    {u_ram_decision\.u_macro$} fakeram7_256x32 MY -
    {u_ram_table_([01])\.u_macro$} fakeram_256x128 R0 east
}
set macros {}
set faults {}
set orientation_faults {}
set edge_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    dict set macros $name $box
    set known 0
    foreach {pattern master orientation edge} $plan {
        if {![regexp $pattern $name]} continue
        set known 1
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is a [[$inst getMaster] getName]" }
        if {[$inst getOrient] ne $orientation} { lappend orientation_faults "$name is [$inst getOrient], not $orientation" }
        set flush [dict create west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
        if {$edge ne "-" && [dict get $flush $edge] != 0} { lappend edge_faults "$name is [um [dict get $flush $edge]] um off the $edge edge" }
        dict for {side gap} $flush {
            if {$gap != 0 && [um $gap] < $edge_clearance} { lappend edge_faults "$name stands [um $gap] um from the $side edge" }
        }
    }
    if {!$known} { lappend faults "$name has no place in the plan" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
}
if {[dict size $macros] != 15} { lappend faults "[dict size $macros] macros, not 15" }
verdict "macros: the fifteen planned SRAMs, placed and fixed" $faults
verdict "macros: orientation R0 or MY as planned, none rotated" $orientation_faults
verdict "macros: flush with their edge, or $edge_clearance um from any edge" $edge_faults

# Halos: macros apart by two halos at least, and no cell inside a halo
set halo [expr {round($sram_halo * $dbu)}]
set faults {}
set names [dict keys $macros]
foreach name $names {
    set box [dict get $macros $name]
    foreach other [lrange $names [expr {[lsearch $names $name] + 1}] end] {
        set other_box [dict get $macros $other]
        if {[$box xMax] + 2 * $halo > [$other_box xMin] && [$other_box xMax] + 2 * $halo > [$box xMin] &&
            [$box yMax] + 2 * $halo > [$other_box yMin] && [$other_box yMax] + 2 * $halo > [$box yMin]} {
            lappend faults "$name and $other"
        }
    }
}
set cells_in_halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict for {name box} $macros {
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend cells_in_halos "[$inst getName] at $name"
        }
    }
}
verdict "halos: macros $sram_halo um apart at least" $faults
verdict "halos: no cell within $sram_halo um of a macro" $cells_in_halos

# Channels: facing pairs part by the channel width, each with a soft blockage over it
set faults {}
set soft [lmap blockage [$block getBlockages] { if {![$blockage isSoft]} continue; $blockage getBBox }]
foreach stream {upper lower main} {
    foreach {west east} {0 1 2 3} {
        set west_box [dict get $macros [lsearch -inline -regexp $names "u_ram_${stream}_$west\\.u_macro$"]]
        set east_box [dict get $macros [lsearch -inline -regexp $names "u_ram_${stream}_$east\\.u_macro$"]]
        set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {abs($gap - $channel_width) > 0.06} { lappend faults "$stream $west-$east channel is $gap um" }
        set covered 0
        foreach box $soft {
            if {[$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin] && [$box yMin] <= [$west_box yMin]} { set covered 1 }
        }
        if {!$covered} { lappend faults "$stream $west-$east channel has no soft blockage" }
    }
}
verdict "channels: $channel_width um between facing macros, under soft blockages" $faults

# Bands end short of the tap-table column
set faults {}
set column [tcl::mathfunc::min {*}[lmap name [lsearch -all -inline -regexp $names {u_ram_table_}] { [dict get $macros $name] xMin }]]
foreach name [lsearch -all -inline -regexp $names {u_ram_(upper|lower)_}] {
    set gap [um [expr {$column - [[dict get $macros $name] xMax]}]]
    if {$gap < $band_clearance} { lappend faults "$name ends $gap um from the tap-table column" }
}
verdict "bands: $band_clearance um short of the tap-table column" $faults

# Utilization: cells, taps and repair buffers over the core less macros and the part of their
# halos inside the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set across [um [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]]
        set along [um [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]]
        set macro_area [expr {$macro_area + $across * $along}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100 * $cell_area / $free}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set band_low [expr {100 * $target_utilization - 2}]
set band_high [expr {100 * $target_utilization + 2}]
if {$routed} {
    set faults [expr {$utilization < $band_low || $utilization > $band_high ? [list [format "%.1f%%" $utilization]] : {}}]
    verdict "utilization: $band_low to $band_high% when routed" $faults [format "(%.1f%%)" $utilization]
} else {
    # Before the clock tree and hold repair only the upper bound can be held
    set faults [expr {$utilization > $band_high ? [list [format "%.1f%%" $utilization]] : {}}]
    verdict "utilization: at most $band_high% when placed" $faults [format "(%.1f%%)" $utilization]
}

# Pins by edge, and each tap-word bit beside the macro that drives it
set sides {
    {fe_* det_*} west
    {lookup_*} east
    {clk rst_n s_axi_* axi_clk_en irq scan_*} north
}
set faults {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set side [expr {[$box xMin] <= [$core xMin] ? "west" : [$box xMax] >= [$core xMax] ? "east" :
                    [$box yMax] >= [$core yMax] ? "north" : [$box yMin] <= [$core yMin] ? "south" : "inside"}]
    set wanted ""
    foreach {patterns edge} $sides {
        foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge } }
    }
    if {$wanted eq ""} { lappend faults "$name has no planned edge"; continue }
    if {$side ne $wanted} { lappend faults "$name on the $side edge, not $wanted"; continue }
    if {[regexp {^lookup_word\[(\d+)\]$} $name -> bit]} {
        set macro [dict get $macros [lsearch -inline -regexp $names "u_ram_table_[expr {$bit / 128}]\\.u_macro$"]]
        if {[$box yMin] < [$macro yMin] || [$box yMax] > [$macro yMax]} { lappend faults "$name is not beside its macro" }
    }
}
verdict "pins: on their planned edges" $faults

# Scan chains, traced from each scan_in pin through SI and QN to a scan_out pin. Repair may have
# put buffers or inverter pairs between two flops of a chain, so the trace passes through them.
proc next_on_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] && [llength $nets] < 10000} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}
set faults {}
set on_chains {}
set longest 0
set chains 0
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} continue
    incr chains
    set net [$term getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set next [next_on_chain $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] > 1} { lappend faults "chain $bit forks"; break }
        if {[llength $flops] == 1} {
            set flop [lindex $flops 0 1]
            if {[dict exists $on_chains [$flop getName]]} { lappend faults "chain $bit loops"; break }
            dict set on_chains [$flop getName] $bit
            incr length
            set net [[$flop findITerm QN] getNet]
        } elseif {[llength $ports]} {
            set end [lindex $ports 0 1]
            foreach port $ports {
                if {[string match scan_out* [lindex $port 1]]} { set end [lindex $port 1] }
            }
        } else {
            break
        }
    }
    if {$end ne "scan_out\[$bit\]"} { lappend faults "scan_in\[$bit\] ends at '$end' after $length flops" }
    if {$length > $scan_chain_limit} { lappend faults "chain $bit has $length flops" }
    set longest [expr {max($longest, $length)}]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chains [$inst getName]]} { lappend faults "[$inst getName] is on no chain" }
    if {[string match DFF* $master]} {
        set exempt 0
        foreach pattern $scan_exempt { if {[string match $pattern [$inst getName]]} { set exempt 1 } }
        if {!$exempt} { lappend faults "[$inst getName] is no scan flop" }
    }
}
if {$chains == 0} { lappend faults "no scan_in ports" }
verdict "scan: $chains chains of at most $scan_chain_limit flops, every flop but the synchronizers on one" $faults "(longest $longest, aim $scan_chain_target)"

# Routing layers: signals on M2 to M7, supply pins on M8 and M9, a third of M7 reserved
set faults {}
if {[lindex $signal_layers end] ne "M7"} { lappend faults "signals reach [lindex $signal_layers end]" }
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer ni {M8 M9}} { lappend faults "supply pin [$term getName] on $layer" }
            } elseif {[scan [string range $layer 1 end] %d] > 7} { lappend faults "[$term getName] on $layer" }
        }
    }
}
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend stripes $box }
}
set reserved [expr {[tcl::mathop::+ 0 {*}[lmap box $stripes { $box getDX }]] / double([$core dx])}]
if {abs($reserved - $m7_reserved_share) > 0.03} { lappend faults [format "M7 reservation is %.1f%% of the width" [expr {100 * $reserved}]] }
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            if {[um [$box getDY]] > $m8_width + 0.01} { lappend faults "$net_name M7 strap at [um [$box xMin]] [um [$box yMin]]" }
            foreach stripe $stripes {
                if {[$box xMax] > [$stripe xMin] && [$box xMin] < [$stripe xMax]} { lappend faults "$net_name M7 via stack in a stripe at [um [$box xMin]]" }
            }
        }
    }
}
if {$routed} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 14} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [scan [string range [$layer getName] 1 end] %d] > 7} {
                lappend faults "[$net getName] routed on [$layer getName]"
                break
            }
        }
    }
}
verdict "layers: signals M2 to M7, supply pins M8 and M9, a third of M7 left to the SoC" $faults \
    [format "(M7 reserved %.1f%%)" [expr {100 * $reserved}]]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
