# ECO routing: the nets that the change touched lose their wires and are routed again, timing is
# repaired on the new cells alone, and the rows are filled again; the router keeps every sound wire

source [file dirname [info script]]/settings.tcl
read_design 2_place $corners
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

set block [ord::get_db_block]
file mkdir $build/reports

# Names of the cells that this ECO's patch adds; a later ECO on an ECO's layout gives its own
# prefix, so that the earlier ECO's cells count as start cells
set prefix eco_
if {[info exists ::env(ECO_PREFIX)]} { set prefix $::env(ECO_PREFIX) }

# Start cells are neither moved nor resized; repair works on the new cells and their nets
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} continue
    lappend start_cells [$inst getName]
}
set new_registers {}
foreach line [split [string trim [read [open $build/netlist_patch.tcl]]] \n] {
    if {[regexp {^cell_add \{([^\}]+)\} (\S+)} $line -> name master] && ![string match ${prefix}* $name]} {
        lappend new_registers $name
    }
}
set fixed {}
foreach name $start_cells {
    if {[lsearch -exact $new_registers $name] >= 0} continue
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    lappend fixed $inst
}

# Touched nets: wires go, then global route for them alone
proc forget_wires {names} {
    set count 0
    foreach name [lsort -unique $names] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set touched [split [string trim [read [open $build/touched_place.txt]]] \n]
global_route -start_incremental
set rerouted [forget_wires $touched]
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/route_drc_first.rpt -verbose 1

# Repair of what the change broke, judged on extracted wires: with estimates the frozen paths
# read worse than they are, and repair would rework them. Start cells stay locked throughout,
# since repair legalizes as it goes and shifts neighbours. The setup margin lies below the
# frozen layout's own worst slack (26 ps), so only paths that the change slowed are touched;
# hold gets no margin here for the same reason.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "eco_route: routed once, setup WNS [format %.1f $setup_before] ps, hold WNS [format %.1f $hold_before] ps"
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
foreach inst $fixed { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }

# A frozen net that now also feeds new cells slows its frozen paths. Where those are tight, the
# new loads move behind a buffer of their own, so the frozen loads see the load they had.
set isolated 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set new_loads {}
    set old_loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match ${prefix}* [$inst getName]]} {
            lappend new_loads "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            incr old_loads
        }
    }
    if {$driver eq "" || ![llength $new_loads] || !$old_loads} continue
    if {[string match ${prefix}* [[$driver getInst] getName]]} continue
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[get_property $pin slack_max] > $eco_isolation_slack} continue
    insert_buffer -buffer_cell $eco_isolation_buffer -load_pins [get_pins $new_loads] \
        -buffer_name ${prefix}isolation -net_name ${prefix}isolation
    incr isolated
}
puts "eco_route: new loads of $isolated tight frozen nets moved behind a buffer"

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin 0
set repair_nets {}
set repair_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr repair_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend repair_nets [[$iterm getNet] getName] }
    }
}
if {$repair_cells} {
    # Room for the repair cells: the fill goes and comes back
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    detailed_placement
    global_route -start_incremental
    incr rerouted [forget_wires $repair_nets]
    global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_repaired.rpt
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
}
foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    $inst setDoNotTouch 0
}
puts "eco_route: $repair_cells repair cells, wires of $rerouted nets removed for rerouting"

check_placement
check_antennas -report_file $build/reports/antenna.rpt
check_stage
save_stage 9_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file dirname [info script]]/report.tcl
report_stage route
report_clocks route
