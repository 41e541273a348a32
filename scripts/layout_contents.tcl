# Contents of a layout, read from its database or its DEF, in a form that compares line by line:
# technology resistance and capacitance, non-default rules, every net's wires and vias, and the
# special nets' shapes. Its parasitics and worst slack follow.
#
#   CONTENTS_LAYOUT  the final .odb or DEF
#   CONTENTS_OUT     path and stem of the dump (.txt) and the parasitics (_own.spef, _kit.spef)

source [file dirname [info script]]/../flow/settings.tcl
set layout $::env(CONTENTS_LAYOUT)
set out $::env(CONTENTS_OUT)

foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
define_corners slow
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
if {[file extension $layout] eq ".odb"} { read_db $layout } else { read_def $layout }
set_thread_count $threads

set block [ord::get_db_block]
set lines {}

# Technology
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend lines [format "tech %s resistance %.6g capacitance %.6g edge %.6g" [$layer getName] \
        [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
}

# Non-default rules
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        lappend lines [format "ndr %s %s width %d spacing %d" [$rule getName] \
            [[$layer_rule getLayer] getName] [$layer_rule getWidth] [$layer_rule getSpacing]]
    }
}

# Nets by name: kind, rule and every wire shape, sorted so that the order of the wire's encoding does
# not count
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set nets {}
foreach net [$block getNets] { dict set nets [$net getName] $net }
foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    set rule [$net getNonDefaultRule]
    lappend lines [format "net %s %s special %d rule %s" $name [$net getSigType] [$net isSpecial] \
        [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes {}
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lappend shapes "wire $name via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            } else {
                lappend shapes "wire $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
        lappend lines {*}[lsort $shapes]
    }
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set kind [[$box getTechLayer] getName]
            } elseif {[$box getTechVia] ne "NULL"} {
                set kind "via [[$box getTechVia] getName]"
            } else {
                set kind "via [[$box getBlockVia] getName]"
            }
            lappend boxes "special $name [$swire getWireType] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    lappend lines {*}[lsort $boxes]
}

set file [open $out.txt w]
puts $file [join $lines \n]
close $file
puts "layout_contents: [llength $lines] lines from $layout"

# Parasitics and the worst setup slack at SS, first with the layer values that the layout holds
# and then with the kit's, which the views set
set ::clock_tree_built 1
read_sdc constraints/atic_func.sdc
foreach values {own kit} {
    if {$values eq "kit"} { source $platform/setRC.tcl }
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_spef ${out}_$values.spef
    puts [format "layout_contents: %s layer values, worst setup %.2f ps" $values [sta::worst_slack -max]]
}
