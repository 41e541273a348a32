# Targets that sign-off does not measure: utilization, SLVT share and scan chain length
#
#   CHECK_DEF  the placed or routed DEF
# Utilization is held to its band only on a routed design; before routing it is reported.

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/scan_trace.tcl
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set utilization_band 2.0
set slvt_limit 28.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set passed 0
set failed 0
proc verdict {name good figure} {
    if {$good} {
        incr ::passed
        puts "ok    $name: $figure"
    } else {
        incr ::failed
        puts "FAIL  $name: $figure"
    }
}

# Cells: physical-only cells count toward no share, fill and decap toward no area
set cell_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {$cells == 0} { error "check_targets: no standard cells in $::env(CHECK_DEF)" }

# Macros with their halos, clipped to the core; halos of neighbours may touch but not overlap
set core [$block getCoreArea]
set halo [expr {round($sram_halo * $dbu)}]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set blocked 0.0
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set blocked [expr {$blocked + double($x2 - $x1) * ($y2 - $y1)}]
    foreach other [lrange $boxes [expr {[lsearch -exact $boxes $box] + 1}] end] {
        lassign $other u1 v1 u2 v2
        set dx [expr {min($x2, $u2) - max($x1, $u1)}]
        set dy [expr {min($y2, $v2) - max($y1, $v1)}]
        if {$dx > 0 && $dy > 0} { set blocked [expr {$blocked - double($dx) * $dy}] }
    }
}
set free [expr {([$core dx] * double([$core dy]) - $blocked) / $dbu / $dbu}]
set utilization [expr {100 * $cell_area / $free}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set target [expr {100 * $target_utilization}]
set figure [format "%.1f%% (%.0f of %.0f um2, %d macros)" $utilization $cell_area $free [llength $macros]]
if {$routed} {
    verdict "utilization [format %.0f $target] +/- [format %.0f $utilization_band]%" \
        [expr {abs($utilization - $target) <= $utilization_band}] $figure
} else {
    puts "info  utilization before routing: $figure; held to [format %.0f $target] +/- [format %.0f $utilization_band]% once routed"
}

# Threshold voltage
set share [expr {100.0 * $slvt / $cells}]
verdict "SLVT at most [format %.0f $slvt_limit]% of cells" [expr {$share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d)" $share $slvt $cells]

# Scan chains
set chains [scan_chains $block]
set faults {}
set longest 0
set flops 0
dict for {bit chain} $chains {
    lassign $chain members inversions end fault
    set length [llength $members]
    incr flops $length
    set longest [expr {max($longest, $length)}]
    if {$fault ne ""} { lappend faults "chain $bit $fault" }
    if {$length > $scan_chain_limit} { lappend faults "chain $bit has $length flops" }
}
if {![dict size $chains]} { lappend faults "no scan_in ports" }
set figure "[dict size $chains] chains, longest $longest, $flops flops"
if {[llength $faults]} { append figure "; [join [lrange $faults 0 2] {; }]" }
verdict "scan chains of at most $scan_chain_limit flops" [expr {![llength $faults]}] $figure

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
