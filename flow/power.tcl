# Power grid: M1 and M2 rails, M5 and M6 straps over core and macros, M8 and M9 straps as pins

source [file dirname [info script]]/settings.tcl
read_design 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#   Rails on M1 and M2 along the rows, M5 and M6 straps in both directions, which also cross the
#   macros. M8 straps lie over M6 straps of their own net, and M9 straps cross them.
#   M6 and M8 run the same way, so M7 straps join them. They stand in the free columns between
#   the reserved M7 stripes, and are cut back below to the via stacks under M8.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_stripe_pitch -offset 2.0 -spacing 2.056
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m6_offset + $m6_pitch + $m6_width / 2 - $m8_width / 2}] \
    -spacing [expr {$m6_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 at the pitches that the rule deck asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Straps of their own over the macros, where a design asks for them: they take the macros'
# current up from the M4 pins to the M6 straps
if {[llength $sram_m5_straps]} {
    lassign $sram_m5_straps width pitch offset
    add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
    add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# Cut the M7 straps back to the landings of the M6-M8 via stacks, so that M7 carries no
# strap of its own and its free columns stay open to signals
set block [ord::get_db_block]
proc overlap {a b} {
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set x2 [expr {min([$a xMax], [$b xMax])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    if {$x1 < $x2 && $y1 < $y2} { return [list $x1 $y1 $x2 $y2] }
    return {}
}
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set m8_boxes {}
        set m7_boxes {}
        set m6_vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[via_layers $box] eq {M6 M7}} { lappend m6_vias $box }
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend m8_boxes $box
            } elseif {[[$box getTechLayer] getName] eq "M7"} {
                lappend m7_boxes $box
            }
        }
        set landings {}
        foreach strap $m7_boxes {
            foreach m8 $m8_boxes {
                set landing [overlap $strap $m8]
                if {$landing ne ""} { lappend landings $landing }
            }
        }
        foreach strap $m7_boxes { odb::dbSBox_destroy $strap }
        foreach landing $landings {
            odb::dbSBox_create $swire $m7 {*}$landing STRIPE
        }
        foreach via $m6_vias {
            set x [expr {([$via xMin] + [$via xMax]) / 2}]
            set y [expr {([$via yMin] + [$via yMax]) / 2}]
            set kept 0
            foreach landing $landings {
                lassign $landing x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set kept 1; break }
            }
            if {!$kept} { odb::dbSBox_destroy $via }
        }
        puts "power: $net_name keeps [llength $landings] M6-M8 via stacks on M7"
    }
}

# The straps that reach the die edge also get edge pins on M5 and M6; only M8 and M9 are the
# block's supply pins.
foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni {M8 M9}} { odb::dbBox_destroy $box }
        }
    }
}

foreach net_name {VDD VSS} { check_power_grid -net $net_name }
save_stage 2_power
