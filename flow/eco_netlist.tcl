# ECO netlist: the frozen design's final database with the netlist patch applied. New cells are
# left unplaced for the next stage.

source [file dirname [info script]]/settings.tcl
set frozen_build $::env(FROZEN_BUILD)
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
read_db $frozen_build/final.odb

set block [ord::get_db_block]
set db [ord::get_db]

# A start layout that was read back from its DEF (a metal change) keeps its supply wiring but not
# the supply rules, and global_connect below would leave the new cells unpowered
if {![llength [$block getGlobalConnects]]} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

# The database keeps the brackets of flattened names escaped, as synthesis wrote them, so that
# they do not read as bus bits; the patch gives names as plain text
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "eco_netlist: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [escaped $name]] }
    if {$net eq "NULL"} { error "eco_netlist: no net $name" }
    return $net
}
proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_netlist: [$inst getName] has no pin $pin" }
    return $iterm
}

# Commands of the patch; every net they touch is rerouted in full
set touched {}
proc touch {net} { dict set ::touched [$net getName] 1 }
set added {}
set removed 0
set reconnected 0
proc cell_add {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco_netlist: no cell $master" }
    set name [escaped $name]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "eco_netlist: $name exists already" }
    lappend ::added [odb::dbInst_create [ord::get_db_block] $cell $name]
}
proc net_add {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco_netlist: net $name exists already" }
    odb::dbNet_create [ord::get_db_block] $name
}
proc pin_connect {inst_name pin net_name} {
    [find_pin [find_inst $inst_name] $pin] connect [find_net $net_name]
    touch [find_net $net_name]
}
proc pin_move {inst_name pin net_name} {
    set iterm [find_pin [find_inst $inst_name] $pin]
    if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    $iterm disconnect
    $iterm connect [find_net $net_name]
    touch [find_net $net_name]
    incr ::reconnected
}
proc pin_release {inst_name pin} {
    set iterm [find_pin [find_inst $inst_name] $pin]
    if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    $iterm disconnect
    incr ::reconnected
}
proc cell_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr ::removed
}

source $build/netlist_patch.tcl

# Nets that the removed cells leave without any pin go too, with their wires
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
global_connect

# Every pin of a new cell but an unused output is connected
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            error "eco_netlist: input [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
set file [open $build/touched_netlist.txt w]
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file
puts "eco_netlist: [llength $added] cells added, $removed removed, $reconnected pins reconnected, $dropped empty nets dropped"
save_stage 1_netlist
