# Scan chains traced in the database, from each scan_in port to its scan_out port
#
# A chain may pass through buffers and inverters (clock inverters among them) that repair put
# between two flops, so a net is followed through them, counting the inverters. SDFH has only
# QN, so every flop inverts too.

proc scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

# Next stops on a chain from a net: SI pins and output ports, each with the inversions on the way
proc scan_next {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                set step [string match *INV $kind]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# Chains by scan_in bit: a dict of bit to {flops inversions end fault}
proc scan_chains {block} {
    set chains {}
    set on_chain {}
    foreach term [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} continue
        set flops {}
        set inversions 0
        set end ""
        set fault ""
        set net [$term getNet]
        while {$end eq "" && $fault eq ""} {
            if {$net eq "NULL"} { set fault "open after [llength $flops] flops"; break }
            set next [scan_next $net]
            set stops [lsearch -all -inline -index 0 $next flop]
            set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $next port] {scan_out*}]
            if {[llength $stops] + [llength $ports] > 1} {
                set fault "forks after [llength $flops] flops"
            } elseif {[llength $stops] == 1} {
                lassign [lindex $stops 0] -> flop step
                if {[dict exists $on_chain [$flop getName]]} { set fault "meets [$flop getName] again"; break }
                dict set on_chain [$flop getName] $bit
                lappend flops [$flop getName]
                set inversions [expr {$inversions + $step + 1}]
                set net [[$flop findITerm QN] getNet]
            } elseif {[llength $ports] == 1} {
                lassign [lindex $ports 0] -> end step
                incr inversions $step
            } else {
                set fault "ends nowhere after [llength $flops] flops"
            }
        }
        if {$end ne "" && $end ne "scan_out\[$bit\]"} { set fault "ends at $end" }
        dict set chains $bit [list $flops $inversions $end $fault]
    }
    return $chains
}
