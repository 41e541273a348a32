# Scan stitch by place: one chain per scan_in bit, each through the flops of one vertical strip
#
# The flops are cut into strips of equal count, west to east. A chain runs down the west half of
# its strip and back up the east half, so both its ends lie at the north edge beside the scan
# pins. SDFH has only QN, so each chain inverts at every flop.

source [file dirname [info script]]/settings.tcl
read_design 4_place_initial

set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set scan_ins [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match {scan_in\[*} [$term getName]]} continue
    $term getName
}]]
set chains [llength $scan_ins]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
puts "scan_stitch: [llength $flops] flops in $chains chains of at most $length"
if {$length > $scan_chain_limit} { error "scan_stitch: chains of $length flops exceed $scan_chain_limit" }
if {$length > $scan_chain_target} { puts "scan_stitch: chains of $length flops are over the aim of $scan_chain_target" }

# Scan pins from west to east, so that each strip takes the pair nearest to it
proc pin_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    expr {[$box xMin] + [$box xMax]}
}
set scan_ins [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} $scan_ins]

# A signal net that drives nothing goes, and so do the cells that drove only it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set busy 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set busy 1 } else { lappend inputs [$iterm getNet] }
        }
        if {$busy} continue
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] { remove_unloaded $input }
    }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build/scan_chains.txt w]
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order [concat $down $up]

    set in_name [lindex $scan_ins $chain]
    regexp {\[(\d+)\]} $in_name -> bit
    set out_name "scan_out\[$bit\]"
    set previous [[$block findBTerm $in_name] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_name]
        [$block findBTerm $in_name] connect $previous
    }
    puts $report "chain $bit $in_name [llength $order]"
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]__qn"]
            [$flop findITerm QN] connect $previous
        }
        puts $report "  [$flop getName]"
    }

    # The chain's end drives its scan_out port through a buffer. The cells that tied the port low
    # go with their nets: the old net keeps the port's name, so a netlist written from the
    # database would short the port to them.
    set port [$block findBTerm $out_name]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} { remove_unloaded $old_net }
    set out_net [odb::dbNet_create $block "${out_name}__scan"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [lrange [lindex $order end] 1 2] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $report "end $out_name"
}
close $report
global_connect

save_stage 5_stitch
