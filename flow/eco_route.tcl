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

# Start cells are neither moved nor resized; repair works on the new cells and their nets
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} continue
    lappend start_cells [$inst getName]
}
set new_registers {}
foreach line [split [string trim [read [open $build/netlist_patch.tcl]]] \n] {
    if {[regexp {^cell_add \{([^\}]+)\} (\S+)} $line -> name master] && ![string match eco_* $name]} {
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
estimate_parasitics -global_routing

# Repair of what the change broke, start cells held in place
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# Repair legalizes as it goes and shifts neighbours, so start cells are locked all through it
foreach inst $fixed { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $fixed { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
set repair_nets {}
set repair_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr repair_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend repair_nets [[$iterm getNet] getName] }
    }
}
incr rerouted [forget_wires $repair_nets]
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_repaired.rpt
foreach inst $fixed { $inst setDoNotTouch 0 }
puts "eco_route: $repair_cells repair cells, wires of $rerouted nets removed for rerouting"

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.rpt
check_stage
save_stage 9_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source [file dirname [info script]]/report.tcl
report_stage route
report_clocks route
