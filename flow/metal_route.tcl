# Metal change, routing: only the touched nets are routed, on the lower layers, and every other
# wire stays as it is.
#
# The router loads the wires already in a design and moves them to make way, whatever their wire
# type or dont_touch. In this session every other net is therefore made special, which the
# routers leave alone, and is made a signal net again before the database is written. The design
# is read from its DEF, since a database read from the .odb does not take the change of net kind
# cleanly. A full rule check of the result follows, with every net back as it was.

source [file dirname [info script]]/settings.tcl
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
read_def $build/1_netlist.def
set_thread_count $threads

set block [ord::get_db_block]
file mkdir $build/reports

set route {}
foreach line [split [string trim [read [open $build/touched.txt]]] \n] {
    lassign [split $line \t] name reason
    dict set route $name $reason
}

# Wire shapes of a net: segments as layer and box, vias as name and place
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Pins that left each net, whose wire the router may take off
set departed {}
foreach line [split [string trim [read [open $build/departed.txt]]] \n] {
    lassign [split $line \t] name inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    dict lappend departed $name [[$inst findITerm $pin] getBBox]
}
proc near_departed {name shape {margin 200}} {
    if {![dict exists $::departed $name]} { return 0 }
    lassign [lrange $shape end-3 end] x0 y0 x1 y1
    if {[lindex $shape 0] eq "via"} { lassign [lrange $shape 2 3] x0 y0; set x1 $x0; set y1 $y0 }
    foreach box [dict get $::departed $name] {
        if {$x1 >= [$box xMin] - $margin && $x0 <= [$box xMax] + $margin &&
            $y1 >= [$box yMin] - $margin && $y0 <= [$box yMax] + $margin} { return 1 }
    }
    return 0
}

# An old segment is kept if new segments of its layer and track cover it; a split at a new branch
# counts as kept
proc covered {segment shapes} {
    lassign $segment layer x0 y0 x1 y1
    set along [expr {$x1 - $x0 >= $y1 - $y0}]
    set spans {}
    foreach shape $shapes {
        lassign $shape other a0 b0 a1 b1
        if {$other ne $layer} continue
        if {$along && $b0 == $y0 && $b1 == $y1} { lappend spans [list $a0 $a1] }
        if {!$along && $a0 == $x0 && $a1 == $x1} { lappend spans [list $b0 $b1] }
    }
    set reach [expr {$along ? $x0 : $y0}]
    set end [expr {$along ? $x1 : $y1}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $reach} break
        if {$to > $reach} { set reach $to }
    }
    expr {$reach >= $end}
}

set before {}
dict for {name reason} $route {
    dict set before $name [wire_shapes [$block findNet $name]]
}

# Held nets: special for the route, with their wire lengths noted
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    dict set held $net [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    $net setSpecial
}
puts "metal_route: [dict size $held] nets held, [dict size $route] to route"

set bottom [lindex $metal_layers 1]
set top [lindex $metal_layers end]
set_routing_layers -signal $bottom-$top
global_route -congestion_report_file $build/reports/congestion_metal.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Every net as it was, and the held ones unchanged
set changed 0
dict for {net length} $held {
    $net clearSpecial
    set wire [$net getWire]
    if {($wire eq "NULL" ? 0 : [$wire getLength]) != $length} { incr changed }
}
if {$changed} { error "metal_route: $changed held nets have other wires" }

# New wires only on the allowed layers, and every old wire kept but what reached a pin that left
set allowed_vias {VIA12 VIA23 VIA34}
dict for {name reason} $route {
    set shapes [wire_shapes [$block findNet $name]]
    if {![llength $shapes]} { error "metal_route: $name has no wire" }
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            if {[lindex $shape 1] ni $allowed_vias} { error "metal_route: $name has a via [lindex $shape 1]" }
        } elseif {[lindex $shape 0] ni $metal_layers} {
            error "metal_route: $name has wire on [lindex $shape 0]"
        }
    }
    set old [dict get $before $name]
    if {![llength $old]} continue
    set kept 0
    foreach shape $old {
        if {[lindex $shape 0] eq "via" ? [lsearch -exact $shapes $shape] >= 0 : [covered $shape $shapes]} {
            incr kept
        } elseif {[near_departed $name $shape]} {
            puts "metal_route: $name gives up $shape at a pin that left"
        } else {
            error "metal_route: $name lost $shape"
        }
    }
    puts "metal_route: $reason $name keeps $kept of [llength $old] shapes of its wire, has [llength $shapes]"
}

# Rule check of the whole layout
detailed_route -check_only -output_drc $build/reports/route_drc_metal.rpt -verbose 1
set violations [llength [lsearch -all [split [read [open $build/reports/route_drc_metal.rpt]] \n] "violation type:*"]]
puts "metal_route: $violations rule violations in the whole layout"
if {$violations} { error "metal_route: the routed layout breaks rules" }
save_stage 9_route
