# Layout picture of a stage, from its DEF: cells, macros, and the M7 reservation or the wires

source [file dirname [info script]]/settings.tcl
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The grid would cover the cells: this session drops it before drawing
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] { odb::dbSWire_destroy $swire }
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] { odb::dbBPin_destroy $bpin }
}

# On a routed layout the M7 stripes would hide the wires, so they go too
if {[info exists ::env(PICTURE_WIRES)]} {
    foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
