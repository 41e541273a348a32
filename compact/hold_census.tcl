# Hold buffers of a stage by the path they sit on, with the scan links' leaf nets
#
#   CENSUS_BUILD  folder of the layout
#   CENSUS_STAGE  its stage (7_cts, 8_grt)
#
# A hold buffer is one that repair named hold*. Its path ends where the chain of hold buffers
# behind it meets other loads: on a scan data pin (SI) it is a scan buffer, else a functional
# one. A scan link runs from a flop's QN to the next flop's SI; its leaf is the clock net on
# each flop's CLK pin, so a link is "shared" when both flops hang on one clock net.

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../scripts/scan_trace.tcl
source [file dirname [info script]]/clock_tree.tcl
set build $::env(CENSUS_BUILD)
set stage $::env(CENSUS_STAGE)
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}
proc hold_buffer {inst} { string match hold* [$inst getName] }
proc leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Endpoints past a hold buffer: pins reached through hold buffers only
proc hold_ends {inst} {
    set ends {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach port [$net getBTerms] { lappend ends [list port [$port getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[hold_buffer $load]} {
                lappend ends {*}[hold_ends $load]
            } else {
                lappend ends [list pin $load [[$iterm getMTerm] getName]]
            }
        }
    }
    return $ends
}

# Every hold buffer by kind, with its area
set kinds {scan 0 functional 0 mixed 0}
set areas {scan 0.0 functional 0.0 mixed 0.0}
set endpoints {}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set scan 0
    set other 0
    foreach end [hold_ends $inst] {
        if {[lindex $end 0] eq "pin" && [lindex $end 2] eq "SI" && [scan_flop [lindex $end 1]]} {
            incr scan
        } else {
            incr other
            set pin [expr {[lindex $end 0] eq "pin" ? [lindex $end 2] : "port"}]
            if {[lindex $end 0] eq "pin" && [[[lindex $end 1] getMaster] isBlock]} { set pin macro }
            dict incr endpoints $pin
        }
    }
    set kind [expr {$scan && $other ? "mixed" : ($scan ? "scan" : "functional")}]
    dict incr kinds $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [area $inst]}]
}

# Scan links: hold buffers between each flop and the next, by whether their leaves agree
proc link_holds {net target} {
    # hold buffers on the way from net to the SI pin of target
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {$load eq $target && [[$iterm getMTerm] getName] eq "SI"} { return 0 }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]]} {
            foreach output [$load getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set found [link_holds [$output getNet] $target]
                if {$found >= 0} { return [expr {$found + [hold_buffer $load]}] }
            }
        }
    }
    return -1
}
# Levels of the tree below the nearest net that two leaves share
proc parting {a b} {
    set above [clock_ancestors [$a getName]]
    set level 0
    foreach net [clock_ancestors [$b getName]] {
        set found [lsearch -exact $above $net]
        if {$found >= 0} { return [expr {max($level, $found)}] }
        incr level
    }
    return -1
}
set partings {}

set links {shared 0 split 0}
set link_buffers {shared 0 split 0}
set wire 0.0
set leaves {}
dict for {bit chain} [scan_chains $block] {
    lassign $chain flops inversions end fault
    if {$fault ne ""} { error "hold census: chain $bit $fault" }
    set previous ""
    foreach name $flops {
        set flop [$block findInst $name]
        dict set leaves [leaf $flop] 1
        if {$previous ne ""} {
            set kind [expr {[leaf $previous] eq [leaf $flop] ? "shared" : "split"}]
            set count [link_holds [[$previous findITerm QN] getNet] $flop]
            if {$count < 0} { error "hold census: no path from [$previous getName] to $name" }
            dict incr links $kind
            dict incr link_buffers $kind $count
            if {$kind eq "split"} {
                set level [parting [[$previous findITerm CLK] getNet] [[$flop findITerm CLK] getNet]]
                dict incr partings "$level links"
                dict incr partings "$level buffers" $count
            }
            lassign [[$previous findITerm QN] getAvgXY] -> x1 y1
            lassign [[$flop findITerm SI] getAvgXY] -> x2 y2
            set wire [expr {$wire + (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
        }
        set previous $flop
    }
}

# Clock tree buffers and cell area
set tree 0
set tree_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $inst]}]
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock && [regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        incr tree
        set tree_area [expr {$tree_area + [area $inst]}]
    }
}

puts [format "census %s %s" $build $stage]
dict for {kind count} $kinds {
    puts [format "hold buffers %-10s %5d  %7.1f um2" $kind $count [dict get $areas $kind]]
}
puts "functional hold endpoints by pin: $endpoints"
dict for {kind count} $links {
    puts [format "scan links %-6s %5d  hold buffers on them %5d" $kind $count [dict get $link_buffers $kind]]
}
foreach key [lsort -dictionary [dict keys $partings]] {
    lassign $key level what
    if {$what ne "links"} continue
    puts [format "split links parting %s levels below their shared net %5d  hold buffers on them %5d" $level \
        [dict get $partings $key] [dict get $partings "$level buffers"]]
}
puts [format "scan wire (pin to pin, Manhattan) %.0f um" $wire]
puts [format "clock nets on scan flops %d" [dict size $leaves]]
puts [format "clock tree buffers %d  %.1f um2" $tree $tree_area]
puts [format "cell area without fill %.1f um2" $cell_area]
