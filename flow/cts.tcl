# Clock tree, then setup and hold repair at the slow and fast corners on the built tree

source [file dirname [info script]]/settings.tcl
read_design 6_place $corners
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SRAM clock pins leave the net before the tree is built. Left on it, the tree builder puts the
# macros on a tree of their own, which clocks them well apart from their registers. Where a
# macro's clock comes through a clock gate of its own (a design that gates each SRAM's clock),
# the gate's clock pin leaves the net instead, and the gate later takes the macro's buffer's place.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne ""} {
        dict set sram_gates $inst $gate
        set pin [$gate findITerm CLK]
    }
    dict set sram_clocks $inst [[$pin getNet] getName]
    $pin disconnect
}

# A design with register clock gates may split them by place first
if {[info exists clock_gate_split]} { source $clock_gate_split }

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Nets of the gated AXI branch, which no SRAM may join
proc downstream_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[downstream_nets [$output getNet]]
            }
        }
    }
    return $found
}
set gated {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    foreach net [downstream_nets [[$gate findITerm GCLK] getNet]] { dict set gated [$net getName] 1 }
}

# Leaf drivers of the core clock: buffers that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $gated [$net getName]] || [dict exists $leaves [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaves [$net getName] [$iterm getInst] }
    }
}

# Each SRAM gets a buffer of its own, driven from two levels above the leaf driver nearest its
# clock pin. The macro is then clocked a little ahead of the registers beside it, which eases the
# 50 ps hold of its inputs and costs its read path nothing.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set buffer_master [$db findMaster $sram_clock_buffer]
set count 0
dict for {macro net_name} $sram_clocks {
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {leaf driver} $leaves {
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [input_net $best]
    set upper [driver_of $parent]
    if {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} { set parent [input_net $upper] }
    if {[dict exists $sram_gates $macro]} {
        set buffer [dict get $sram_gates $macro]
        [$buffer findITerm CLK] connect $parent
    } else {
        set buffer [odb::dbInst_create $block $buffer_master "clock_sram_buffer_$count"]
        set net [odb::dbNet_create $block "clock_sram_$count"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $pin connect $net
    }
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 3 * $dbu}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$macro getName] clocked from [$parent getName] by [$buffer getName]"
    incr count
}
global_connect
detailed_placement

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_stage

save_stage 7_cts

file mkdir $build/reports
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage cts
report_clocks cts
