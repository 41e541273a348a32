# Spare cells for later logic changes, in groups on a regular grid over the rows
#
# Each group has its own tie-low cell, which holds every spare input. The cells and their tie
# nets are dont_touch, so that repair neither removes nor buffers them; detailed placement
# then moves each cell to the nearest free site.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set spare_group {XOR2x1 XOR2x1 XNOR2x1 XNOR2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1 BUFx2}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Grid points inside the rows, clear of the macros and their halos
set pitch [expr {round($spare_pitch * $dbu)}]
set halo [expr {round(($sram_halo + 1.0) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set groups 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set blocked 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set blocked 1 }
        }
        if {$blocked} continue

        set tie [odb::dbInst_create $block $tie_master spare_${groups}_tie]
        set tie_net [odb::dbNet_create $block spare_${groups}_low]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1

        set offset 0
        foreach name $spare_group {
            set inst [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_R] spare_${groups}_$offset]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setLocation [expr {$x + $offset * 4 * 54}] $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr offset
        }
        $tie_net setDoNotTouch 1
        incr groups
    }
}
puts "spares: $groups groups of [llength $spare_group] cells, [expr {$pitch / double($dbu)}] um apart"
