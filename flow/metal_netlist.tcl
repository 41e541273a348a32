# Metal change, netlist: release 1.0's final database with the spare gates wired in. No cell is
# added, removed, moved or resized. A patched net loses its wire, since every load it had moves
# to the new gate; other nets keep theirs, and the router takes off what reached pins that left.

source [file dirname [info script]]/settings.tcl
set release_build $::env(RELEASE_BUILD)
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
read_db $release_build/final.odb

set block [ord::get_db_block]

proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "metal_netlist: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [escaped $name]] }
    if {$net eq "NULL"} { error "metal_netlist: no net $name" }
    return $net
}

# Cell count and places before, to show that only connections change
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Commands of the patch
set moved 0
set tie_nets {}
proc tie_open {name} {
    set net [find_net $name]
    if {![$net isDoNotTouch]} { error "metal_netlist: tie net $name is not dont_touch" }
    $net setDoNotTouch 0
    lappend ::tie_nets $name
    puts "metal_netlist: dont_touch cleared on $name"
}
proc tie_close {name} {
    [find_net $name] setDoNotTouch 1
    puts "metal_netlist: dont_touch set again on $name"
}
proc net_add {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "metal_netlist: net $name exists already" }
    odb::dbNet_create [ord::get_db_block] $name
}
proc pin_move {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_netlist: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { error "metal_netlist: $inst_name/$pin is on dont_touch net [$net getName]" }
    # Spares and the cells of earlier changes are dont_touch: cleared for the move alone
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} { lappend ::departed [list [$net getName] $inst_name $pin] }
    $iterm disconnect
    $iterm connect [find_net $net_name]
    $inst setDoNotTouch $held
    incr ::moved
}
set touched {}
set departed {}
proc touched {name reason} { dict set ::touched $name $reason }

source $build/metal_patch.tcl

# Patched nets lose their wires
set cleared 0
dict for {name reason} $touched {
    if {$reason ne "patched"} continue
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}

# Same cells in the same places, and every tie net is dont_touch again
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $now} {
        error "metal_netlist: [$inst getName] was added, moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $places]} { error "metal_netlist: the cell count changed" }
foreach name $tie_nets {
    if {![[find_net $name] isDoNotTouch]} { error "metal_netlist: $name was left without dont_touch" }
}

set file [open $build/touched.txt w]
dict for {name reason} $touched { puts $file "$name\t$reason" }
close $file
set file [open $build/departed.txt w]
foreach departure $departed { puts $file [join $departure \t] }
close $file
puts "metal_netlist: $moved pins moved, [dict size $touched] nets touched, $cleared wires cleared, [dict size $places] cells unchanged"
save_stage 1_netlist
