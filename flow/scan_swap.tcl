# Scan flops: every flop but the reset synchronizers' becomes an SDFH of the same drive
#
# SDFH has only QN, as the plain flops that synthesis maps to, so D, CLK and QN keep their nets.
# Each new flop takes the old one's name. SE joins scan_en now; SI is stitched after placement.

source [file dirname [info script]]/settings.tcl
read_design 2_power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_cells $master_name]} continue
    set exempt 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} { set exempt 1 }
    }
    if {$exempt} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    set scan_master [$db findMaster [dict get $scan_cells $master_name]]
    $inst rename "${name}__plain"
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped to scan flops, [llength $kept] kept plain: [join $kept {, }]"
save_stage 3_scan
