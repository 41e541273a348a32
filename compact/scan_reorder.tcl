# Scan chains reordered by leaf clock net, inside the tree stage and before hold repair
#
# The stitch orders each chain by place before the tree exists, so neighbours on a chain often
# hang on different leaf nets, and a scan link between leaves whose clocks differ by a few ps
# at FF needs hold buffers. Here each chain keeps its flops, its first and its last flop, but
# visits the flops of one leaf net together: down its strip through the leaves whose flops lie
# mostly in the strip's west half, and back up through the others. Where a leg must move to
# another leaf, it takes among the next few leaves by height the one that costs the least hold
# (the derate on the clock paths below the net that both leaves share, and a later capture
# clock). A two-opt pass then shortens the links without giving up a shared leaf.

source [file dirname [info script]]/../scripts/scan_trace.tcl
source [file dirname [info script]]/../flow/unloaded.tcl
source [file dirname [info script]]/clock_tree.tcl

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc clock_net {flop} { [[$flop findITerm CLK] getNet] getName }

# Early arrival of the rising clock at FF, one flop standing for its whole leaf net
set leaf_arrivals {}
proc leaf_arrival {flop} {
    set leaf [clock_net $flop]
    if {![dict exists $::leaf_arrivals $leaf]} {
        with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins [$flop getName]/CLK] }
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} {
            error "scan_reorder: no clock arrival at [$flop getName]/CLK"
        }
        dict set ::leaf_arrivals $leaf $early
    }
    dict get $::leaf_arrivals $leaf
}

# Early arrival at FF at the output of the cell that drives a clock net
set net_arrivals {}
proc net_arrival {net} {
    set name [$net getName]
    if {![dict exists $::net_arrivals $name]} {
        set early 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins $pin] }
            if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} { error "scan_reorder: no clock arrival at $pin" }
        }
        dict set ::net_arrivals $name $early
    }
    dict get $::net_arrivals $name
}


# What a scan link from one leaf to another costs in hold, in ps: the derate on the clock paths
# below their common net, which reconvergence pessimism removal cannot take back, and the time
# by which the capturing clock comes later
set transitions {}
proc transition {from to} {
    if {$from eq $to} { return {0.0 0.0} }
    if {![dict exists $::transitions $from $to]} {
        set above [clock_ancestors $from]
        set common ""
        foreach net [clock_ancestors $to] {
            if {[lsearch -exact $above $net] >= 0} { set common $net; break }
        }
        set common_arrival [expr {$common eq "" ? 0.0 : [net_arrival [[ord::get_db_block] findNet $common]]}]
        set from_arrival [dict get $::leaf_arrivals $from]
        set to_arrival [dict get $::leaf_arrivals $to]
        set pessimism [expr {$::scan_reorder_derate * ($from_arrival + $to_arrival - 2 * $common_arrival)}]
        dict set ::transitions $from $to [list $pessimism [expr {max(0.0, $to_arrival - $from_arrival)}]]
    }
    dict get $::transitions $from $to
}
proc transition_cost {from to} { tcl::mathop::+ {*}[transition $from $to] }

proc place_of {flop} { $flop getLocation }
proc by_height {flops order} {
    lsort $order -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} $flops
}

proc link_wire {order} {
    set total 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        lassign [place_of $a] x1 y1
        lassign [place_of $b] x2 y2
        incr total [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    return $total
}
proc shared_links {order} {
    set count 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[clock_net $a] eq [clock_net $b]} { incr count }
    }
    return $count
}

# One leg: leaves taken from the next few by height, the cheapest change of leaf first
proc leg {groups start} {
    set order {}
    set current $start
    while {[llength $groups]} {
        set best 0
        set best_cost ""
        for {set index 0} {$index < min($::scan_reorder_window, [llength $groups])} {incr index} {
            set cost [transition_cost $current [dict get [lindex $groups $index] leaf]]
            if {$best_cost eq "" || $cost < $best_cost - $::scan_reorder_tolerance} {
                set best $index
                set best_cost $cost
            }
        }
        set group [lindex $groups $best]
        set groups [lreplace $groups $best $best]
        lappend order {*}[dict get $group flops]
        set current [dict get $group leaf]
    }
    return $order
}

# Two-opt on the chain, ends fixed: a segment is reversed where that lowers the cost of its
# links. A link costs its length, and a link between two leaves scan_reorder_leaf_cost um more
# and scan_reorder_skew_cost um for each ps of its hold cost. Only the late capture part of
# that cost depends on the link's direction.
proc skew_cost {from to} {
    upvar 1 leaf leaf
    expr {$::scan_reorder_skew_cost * $::dbu * [lindex [transition $leaf($from) $leaf($to)] 1]}
}
proc link_cost {from to} {
    upvar 1 x x y y leaf leaf
    if {$leaf($from) eq $leaf($to)} { return [expr {abs($x($from) - $x($to)) + abs($y($from) - $y($to))}] }
    lassign [transition $leaf($from) $leaf($to)] pessimism late
    expr {abs($x($from) - $x($to)) + abs($y($from) - $y($to))
        + $::dbu * ($::scan_reorder_leaf_cost + $::scan_reorder_skew_cost * ($pessimism + $late))}
}
proc untangle {order} {
    set n [llength $order]
    for {set i 0} {$i < $n} {incr i} {
        set flop [lindex $order $i]
        set node($i) $flop
        lassign [$flop getLocation] x($i) y($i)
        set leaf($i) [clock_net $flop]
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set changed 0
        set stale 1
        for {set i 0} {$i < $n - 3} {incr i} {
            # skew costs along the chain, forward and backward, up to each node
            if {$stale} {
                set forward(0) 0.0
                set backward(0) 0.0
                for {set k 0} {$k < $n - 1} {incr k} {
                    set forward([expr {$k + 1}]) [expr {$forward($k) + [skew_cost $k [expr {$k + 1}]]}]
                    set backward([expr {$k + 1}]) [expr {$backward($k) + [skew_cost [expr {$k + 1}] $k]}]
                }
                set stale 0
            }
            set a [expr {$i + 1}]
            set best_gain 0.0
            set best_j ""
            for {set j [expr {$i + 2}]} {$j < min($n - 1, $i + $::scan_reorder_reach)} {incr j} {
                set b [expr {$j + 1}]
                set gain [expr {[link_cost $i $a] + [link_cost $j $b] - [link_cost $i $j] - [link_cost $a $b]
                    - ($backward($j) - $backward($a)) + ($forward($j) - $forward($a))}]
                if {$gain > $best_gain + 1} {
                    set best_gain $gain
                    set best_j $j
                }
            }
            if {$best_j eq ""} continue
            for {set low $a; set high $best_j} {$low < $high} {incr low; incr high -1} {
                foreach name {node x y leaf} {
                    set swap [set ${name}($low)]
                    set ${name}($low) [set ${name}($high)]
                    set ${name}($high) $swap
                }
            }
            set changed 1
            set stale 1
        }
        if {!$changed} break
    }
    set result {}
    for {set i 0} {$i < $n} {incr i} { lappend result $node($i) }
    return $result
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains [scan_chains $block]
set report [open $build/scan_reorder.txt w]
set totals {shared_before 0 shared_after 0 wire_before 0 wire_after 0 links 0}
set stale {}
foreach bit [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $bit] names inversions end fault
    if {$fault ne ""} { error "scan_reorder: chain $bit $fault" }
    set flops [lmap name $names { $block findInst $name }]
    if {[llength $flops] < 4} continue
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # The strip's middle, west of which a leaf goes on the way down
    set xs [lsort -integer [lmap flop $flops { lindex [place_of $flop] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]

    # Leaves of the chain's inner flops, with their centres
    set members {}
    foreach flop [lrange $flops 1 end-1] { dict lappend members [clock_net $flop] $flop }
    set down {}
    set up {}
    set opening {}
    set closing {}
    dict for {leaf group} $members {
        set sx 0
        set sy 0
        foreach flop $group {
            lassign [place_of $flop] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / double([llength $group])}]
        set cy [expr {$sy / double([llength $group])}]
        leaf_arrival [lindex $group 0]
        set entry [dict create leaf $leaf x $cx y $cy]
        if {$leaf eq [clock_net $first]} {
            dict set entry flops [by_height $group -decreasing]
            set opening $entry
        } elseif {$leaf eq [clock_net $last]} {
            dict set entry flops [by_height $group -increasing]
            set closing $entry
        } elseif {$cx < $middle} {
            dict set entry flops [by_height $group -decreasing]
            lappend down $entry
        } else {
            dict set entry flops [by_height $group -increasing]
            lappend up $entry
        }
    }
    set down [lsort -command {apply {{a b} { expr {[dict get $a y] < [dict get $b y] ? 1 : ([dict get $a y] > [dict get $b y] ? -1 : 0)} }}} $down]
    set up [lsort -command {apply {{a b} { expr {[dict get $a y] < [dict get $b y] ? -1 : ([dict get $a y] > [dict get $b y] ? 1 : 0)} }}} $up]

    set order [list $first]
    leaf_arrival $first
    leaf_arrival $last
    if {$opening ne ""} { lappend order {*}[dict get $opening flops] }
    lappend order {*}[leg $down [clock_net [lindex $order end]]]
    lappend order {*}[leg $up [clock_net [lindex $order end]]]
    if {$closing ne ""} { lappend order {*}[dict get $closing flops] }
    lappend order $last
    if {$::scan_reorder_reach > 0} { set order [untangle $order] }
    if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
        error "scan_reorder: chain $bit lost or doubled a flop"
    }

    # Relink: each scan data pin straight to its new predecessor's output
    foreach flop [lrange $flops 1 end] {
        set pin [$flop findITerm SI]
        if {[$pin getNet] ne "NULL"} { lappend stale [[$pin getNet] getName] }
        $pin disconnect
    }
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
        [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    }

    set shared_before [shared_links $flops]
    set shared_after [shared_links $order]
    set wire_before [link_wire $flops]
    set wire_after [link_wire $order]
    puts $report [format "chain %d %d flops, links on one leaf %d to %d, link wire %.0f to %.0f um" $bit \
        [llength $order] $shared_before $shared_after [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
    foreach flop $order { puts $report "  [$flop getName] [clock_net $flop]" }
    dict incr totals shared_before $shared_before
    dict incr totals shared_after $shared_after
    dict incr totals wire_before $wire_before
    dict incr totals wire_after $wire_after
    dict incr totals links [expr {[llength $order] - 1}]
}
close $report

# Buffers that fed only scan data pins go with their nets
set removed [llength [$block getInsts]]
foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_unloaded $net }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
set costs {}
dict for {from row} $transitions {
    dict for {to cost} $row { lappend costs [tcl::mathop::+ {*}$cost] }
}
puts [format "scan_reorder: %d leaf pairs weighed, hold cost %.1f ps on average" [llength $costs] \
    [expr {[llength $costs] ? [tcl::mathop::+ {*}$costs] / [llength $costs] : 0}]]
puts [format "scan_reorder: %d links, %d on one leaf before and %d after; link wire %.0f um before and %.0f um after; %d cells removed" \
    [dict get $totals links] [dict get $totals shared_before] [dict get $totals shared_after] \
    [expr {[dict get $totals wire_before] / double($dbu)}] [expr {[dict get $totals wire_after] / double($dbu)}] $removed]
