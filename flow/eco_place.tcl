# ECO placement: the new cells go into free sites near what they connect to, with every start
# cell locked; new flops become scan flops on the nearest clock leaf of their domain and join the
# shortest scan chains

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/scan_trace.tcl
read_design 1_netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
file copy -force $build/touched_netlist.txt $build/touched_place.txt
set touched [open $build/touched_place.txt a]

set new_cells {}
set is_new {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend new_cells $inst
        dict set is_new $inst 1
    }
}

# Fill goes, and comes back after the new cells are placed
set fill {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { lappend fill $inst }
}
foreach inst $fill { odb::dbInst_destroy $inst }

# Start positions: each new cell at the mean of the pins it connects to, repeated so that cells
# joined only to new cells settle between their placed neighbours
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
        foreach port [$net getBTerms] { lappend found $port }
    }
    return $found
}
set position {}
set core [$block getCoreArea]
foreach inst $new_cells {
    dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set links {}
foreach inst $new_cells { dict set links $inst [neighbours $inst] }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $links $inst] {
            if {[dict exists $position $other]} {
                lassign [dict get $position $other] x y
            } else {
                lassign [centre $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}

# Nothing new in the tap table's pin column, where global route is fullest: cells bound there
# start west of it
set keepout [expr {round($eco_pin_keepout * $dbu)}]
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    lappend column [list [$box xMin] [$box yMin] [$box yMax]]
}
dict for {inst place} $position {
    lassign $place x y
    foreach macro $column {
        lassign $macro edge bottom top
        if {$y >= $bottom && $y <= $top && $x > $edge - $keepout} { set x [expr {$edge - $keepout}] }
    }
    dict set position $inst [list $x $y]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Clock domain of each leaf net: the core clock, or the gated AXI branch behind the clock gate
proc clock_domain {net} {
    while {1} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {SE ENA}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
}
set new_flops {}
set frozen_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $is_new $inst]} {
        lappend new_flops $inst
    } elseif {[scan_flop $inst]} {
        lappend frozen_flops $inst
    }
}
set domains {}
foreach flop $frozen_flops {
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $domains [$net getName]]} { dict set domains [$net getName] [clock_domain $net] }
}

# New flops: scan flops of the same drive, on the clock leaf and scan enable of the frozen flop of
# their domain nearest to their start
set scan_masters {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_flops {}
foreach flop $new_flops {
    set name [$flop getName]
    set master [[$flop getMaster] getName]
    if {![dict exists $scan_masters $master]} { error "eco_place: no scan flop for $master of $name" }
    set clock_net [[$flop findITerm CLK] getNet]
    set domain [dict get $domains [$clock_net getName]]
    lassign [dict get $position $flop] x y
    set best ""
    set best_distance 0
    foreach other $frozen_flops {
        set other_net [[$other findITerm CLK] getNet]
        if {[dict get $domains [$other_net getName]] ne $domain} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set nets {}
    foreach term {D QN} { dict set nets $term [[$flop findITerm $term] getNet] }
    dict set nets CLK [[$best findITerm CLK] getNet]
    dict set nets SE [[$best findITerm SE] getNet]
    $flop rename "${name}__plain"
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    odb::dbInst_destroy $flop
    $scan setLocation [expr {int($x)}] [expr {int($y)}]
    $scan setPlacementStatus PLACED
    dict set is_new $scan 1
    dict set position $scan [list $x $y]
    dict unset position $flop
    puts $touched [[dict get $nets CLK] getName]
    lappend scan_flops $scan
}

# Legal sites for the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0.0
dict for {inst place} $position {
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, (abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu))}]
}
puts "eco_place: [llength $new_cells] cells placed, at most [format %.1f $moved] um from their start"

# Each new scan flop goes before the nearest member of one of the shortest chains, so only that
# member's scan input moves
set chains [scan_chains $block]
set members {}
set lengths {}
dict for {bit chain} $chains {
    lassign $chain flops inverted end fault
    if {$fault ne ""} { error "eco_place: chain $bit is broken before the ECO: $fault" }
    dict set members $bit $flops
    dict set lengths $bit [llength $flops]
}
foreach scan $scan_flops {
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    lassign [$scan getLocation] x y
    set best ""
    set best_distance 0
    dict for {bit flops} $members {
        if {[dict get $lengths $bit] > $shortest + 2} continue
        foreach flop $flops {
            lassign [[$block findInst $flop] getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $bit $flop]
                set best_distance $distance
            }
        }
    }
    lassign $best bit member_name
    set member [$block findInst $member_name]
    if {[dict get $lengths $bit] + 1 > $scan_chain_limit} { error "eco_place: chain $bit would exceed $scan_chain_limit flops" }
    set scan_in [$member findITerm SI]
    set upstream [$scan_in getNet]
    $scan_in disconnect
    [$scan findITerm SI] connect $upstream
    set qn [[$scan findITerm QN] getNet]
    if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "[$scan getName]__qn"]
        [$scan findITerm QN] connect $qn
    }
    $scan_in connect $qn
    puts $touched [$upstream getName]
    puts $touched [$qn getName]
    dict set lengths $bit [expr {[dict get $lengths $bit] + 1}]
    set flops [dict get $members $bit]
    dict set members $bit [linsert $flops [lsearch -exact $flops $member_name] [$scan getName]]
}
puts "eco_place: [llength $scan_flops] new scan flops; chains now [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flops"

set placed_new $scan_flops
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0} { lappend placed_new $inst }
}
foreach inst $placed_new {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { puts $touched [[$iterm getNet] getName] }
    }
}
close $touched
global_connect
check_placement
save_stage 2_place
