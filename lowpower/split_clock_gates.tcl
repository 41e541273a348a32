# Register clock gates split by place, before the tree is built
#
# A gate of a register bank drives registers that lie among those of other banks, so a tree
# behind a single gate splits from the rest near its root, and registers side by side end up
# on branches that share little. Each such gate is copied for every group of at most
# $clock_gate_group registers, cut by place, and each copy stands at its group's centre. The
# tree then reaches the copies where it would reach its leaf buffers. The AXI gate and the
# SRAM gates stay as they are.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]

# Registers cut in two along the longer side until each group is small enough
proc split_by_place {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
    }} $index] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_place [lrange $sorted $half end] $limit]]
}

set copies 0
set split 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set name [$gate getName]
    if {[string match *u_axi_clock_gate* $name] || [string match *u_ram_* $name]} continue
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    set groups [split_by_place $pins $clock_gate_group]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    $gate swapMaster $gate_master
    set number 0
    foreach group $groups {
        set x 0
        set y 0
        foreach pin $group {
            lassign [[$pin getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$number == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "${name}_$number"]
            set net [odb::dbNet_create $block "${name}_clock_$number"]
            $net setSigType CLOCK
            [$copy findITerm CLK] connect $clock
            [$copy findITerm ENA] connect $enable
            [$copy findITerm SE] connect $test
            [$copy findITerm GCLK] connect $net
            foreach pin $group {
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr number
    }
    incr split
}
global_connect
detailed_placement
puts "split_clock_gates: $split gates, $copies copies, at most $clock_gate_group registers each"
