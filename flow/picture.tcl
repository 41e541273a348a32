# Layout picture of a stage, from its DEF

source [file dirname [info script]]/settings.tcl
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 480.0}] $::env(PICTURE_PNG)
