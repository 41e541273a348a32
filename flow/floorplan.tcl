# Floorplan: outline from the synthesized area, macros by query, rows and taps, blockages, pins

source [file dirname [info script]]/settings.tcl
read_design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Synthesized area of the standard cells and the macros' area with their halos
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $sram_halo) * ($height + 2 * $sram_halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# Core size
#   Scan, the clock tree and repair add 8 to 24% on ASAP7, so the cells are first given
#   growth_allowance (1.17) times their synthesized area at the target utilization. The macros
#   and halos come on top.
#   The core is twice as high as wide. Its height is a multiple of 2.16 um, the common step of
#   the rows (0.27) and of the M4 tracks (0.048) that carry the macro pins, so that a macro
#   flush with the north edge has its pins on tracks.
set placeable [expr {$growth_allowance * $cell_area / $target_utilization}]
set core_area [expr {$placeable + $macro_area}]
set site_width 0.054
set height_step 2.16
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$height_step * round($core_width * $aspect / $height_step)}]

# A design that drops into another's slot takes that design's outline as it stands
if {$outline_def ne ""} {
    set outline [open $outline_def]
    while {[gets $outline line] >= 0} {
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> x y]} break
    }
    close $outline
    set outline_width $x
    set outline_height $y
    set core_width [expr {$x / 1000.0}]
    set core_height [expr {$y / 1000.0 + $outline_growth}]
}
puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, placeable %.0f um2" $cell_area $macro_area $placeable]

# Macros by master and name
set sram_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {u_ram_(main|upper|lower)_([0-3])\.u_macro$} $name -> stream index] && $master eq "fakeram_256x64"} {
        dict set sram_of $stream$index $inst
    } elseif {[regexp {u_ram_decision\.u_macro$} $name] && $master eq "fakeram7_256x32"} {
        dict set sram_of decision $inst
    } elseif {[regexp {u_ram_table_([01])\.u_macro$} $name -> index] && $master eq "fakeram_256x128"} {
        dict set sram_of table$index $inst
    } elseif {[regexp {u_ram_table\.u_macro$} $name] && $master eq "fakeram7_256x256"} {
        dict set sram_of table $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro $name ($master) has no place in the plan"
    }
}
# The tap table is two 256 x 128 macros, or one 256 x 256 macro (release 3.0)
set one_table [dict exists $sram_of table]
set table_keys [expr {$one_table ? {table} : {table0 table1}}]
foreach key [list main0 main1 main2 main3 upper0 upper1 upper2 upper3 lower0 lower1 lower2 lower3 decision {*}$table_keys] {
    if {![dict exists $sram_of $key]} { error "floorplan: no macro for $key" }
}
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [dict get $sram_of upper0]] capture_width capture_height
lassign [size_of [dict get $sram_of decision]] decision_width decision_height
lassign [size_of [dict get $sram_of [lindex $table_keys 0]]] table_width table_height

# A facing pair is an MY macro (pins east), a channel and an R0 macro (pins west); pairs that
# stand back to back are parted by the two halos only.
set pair_width [expr {2 * $capture_width + $channel_width}]
set back_to_back [expr {2 * $sram_halo}]
set band_width [expr {2 * $pair_width + $back_to_back}]

# The bands must end short of the tap-table column, which is flush with the east edge, and the
# column must stand clear of the north and south edges. A one-macro column stands between the
# bands instead, band_clearance clear of their halos.
set least_width [expr {$band_width + $band_clearance + 2 * $sram_halo + $table_width}]
if {$one_table} { set least_width [expr {$band_width + $table_width}] }
if {$core_width < $least_width} {
    set core_width [expr {$site_width * ceil($least_width / $site_width)}]
    set core_height [expr {$height_step * round($core_area / $core_width / $height_step)}]
}
set least_height [expr {2 * ($table_height + $sram_halo + $edge_clearance)}]
if {$one_table} { set least_height [expr {2 * ($capture_height + 2 * $sram_halo + $band_clearance) + $table_height}] }
if {$core_height < $least_height} {
    set core_height [expr {$height_step * ceil($least_height / $height_step)}]
}

# Macro places snap to the M4 track step in y, so that their pins lie on tracks; a macro above a
# line snaps up and one below it snaps down, so that halos stay clear
proc above {y} { expr {0.048 * ceil($y / 0.048 - 1e-6)} }
proc below {y} { expr {0.048 * floor($y / 0.048 + 1e-6)} }
proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
proc put_pairs {names y} {
    global sram_of capture_width channel_width back_to_back
    set x 0.0
    foreach {west east} $names {
        put [dict get $sram_of $west] $x $y MY
        put [dict get $sram_of $east] [expr {$x + $capture_width + $channel_width}] $y R0
        set x [expr {$x + 2 * $capture_width + $channel_width + $back_to_back}]
    }
}

# Halos of macros flush with an edge lie partly outside the core and take none of its area, so
# the height is worked out again from the halos inside the core once the macros stand
foreach pass {1 2} {
    foreach inst [dict values $sram_of] { $inst setPlacementStatus UNPLACED }
    initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site $site
    source $platform/openRoad/make_tracks.tcl

    # North and south bands: upper and lower capture, flush with their edges and with the west edge
    put_pairs {upper0 upper1 upper2 upper3} [expr {$core_height - $capture_height}]
    put_pairs {lower0 lower1 lower2 lower3} 0.0

    # West middle: main capture as two facing pairs, one above the other, and the decision macro
    # east of them with its pins facing the core
    set middle [expr {$core_height / 2}]
    put_pairs {main0 main1} [above [expr {$middle + $sram_halo}]]
    put_pairs {main2 main3} [expr {[below [expr {$middle - $sram_halo}]] - $capture_height}]
    put [dict get $sram_of decision] [expr {$pair_width + $back_to_back}] [below [expr {$middle - $decision_height / 2}]] MY

    # East column: tap table, flush with the east edge, pins facing west; bits 127:0 below. One
    # macro stands with its middle table_offset um above the core's, and clear of the bands.
    set table_x [expr {$core_width - $table_width}]
    if {$one_table} {
        set table_y [below [expr {$middle + $table_offset - $table_height / 2}]]
        set lowest [expr {$capture_height + 2 * $sram_halo + $band_clearance}]
        if {$table_y < $lowest || $table_y + $table_height > $core_height - $lowest} {
            error "floorplan: the tap table at $table_y um comes within $band_clearance um of a band's halo"
        }
        put [dict get $sram_of table] $table_x $table_y R0
    } else {
        put [dict get $sram_of table0] $table_x [expr {[below [expr {$middle - $sram_halo}]] - $table_height}] R0
        put [dict get $sram_of table1] $table_x [above [expr {$middle + $sram_halo}]] R0
    }

    set inside 0.0
    foreach inst [dict values $sram_of] {
        set box [$inst getBBox]
        set halo [expr {round($sram_halo * $dbu)}]
        set across [expr {min([$box xMax] + $halo, round($core_width * $dbu)) - max([$box xMin] - $halo, 0)}]
        set along [expr {min([$box yMax] + $halo, round($core_height * $dbu)) - max([$box yMin] - $halo, 0)}]
        set inside [expr {$inside + $across * $along / double($dbu) / $dbu}]
    }
    set height [expr {max($least_height, $height_step * round(($placeable + $inside) / $core_width / $height_step))}]
    if {$height == $core_height || $outline_def ne ""} break
    if {$pass == 2} { error "floorplan: the core height does not settle" }
    set core_height $height
}
set macro_area $inside
puts [format "floorplan: core %.3f x %.3f um, macros with their halos inside it %.0f um2" $core_width $core_height $macro_area]

# Every macro lies inside the core, on the manufacturing grid, and clear of the others' halos
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core_box [$block getCoreArea]
set placed [dict values $sram_of]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { error "floorplan: [$inst getName] is off the manufacturing grid" }
    foreach other [lrange $placed [expr {[lsearch $placed $inst] + 1}] end] {
        set other_box [$other getBBox]
        set halo [expr {round($sram_halo * $dbu)}]
        if {[$box xMax] + $halo > [$other_box xMin] - $halo && [$other_box xMax] + $halo > [$box xMin] - $halo &&
            [$box yMax] + $halo > [$other_box yMin] - $halo && [$other_box yMax] + $halo > [$box yMin] - $halo} {
            error "floorplan: the halos of [$inst getName] and [$other getName] overlap"
        }
    }
}

# Rows and taps: rows are cut 1.5 um around the macros, and each row piece gets a tap at each end
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Soft blockages keep the placer's logic out of the channels between facing macros, and out of
# the channel west of a one-macro tap table's pin field, table_channel um wide
if {$one_table} {
    set box [[dict get $sram_of table] getBBox]
    set west [expr {[$box xMin] / double($dbu) - $sram_halo}]
    create_blockage -region [list [expr {$west - $table_channel}] [expr {[$box yMin] / double($dbu)}] $west [expr {[$box yMax] / double($dbu)}]] -soft
}
foreach {west east} {upper0 upper1 upper2 upper3 lower0 lower1 lower2 lower3 main0 main1 main2 main3} {
    set box_west [[dict get $sram_of $west] getBBox]
    set box_east [[dict get $sram_of $east] getBBox]
    set region [lmap value [list [$box_west xMax] [$box_west yMin] [$box_east xMin] [$box_east yMax]] { expr {$value / double($dbu)} }]
    create_blockage -region $region -soft
}

# M7 reservation for the SoC's buses: a third of the tracks, as stripes of one third of the pitch.
# These are the layout's own routing blockages; the block's LEF is written without them.
set stripe_width [expr {$m7_stripe_pitch * $m7_reserved_share}]
for {set x [expr {$m7_stripe_pitch - $stripe_width}]} {$x + $stripe_width <= $core_width} {set x [expr {$x + $m7_stripe_pitch}]} {
    create_obstruction -region [list $x 0 [expr {$x + $stripe_width}] $core_height] -layer M7
}

# Pins by edge
#   West: front end and detector, beside the main capture block.
#   East: lookup index at the gap between the tap-table macros; each tap-word bit beside the
#   macro that drives it, on M6 so that it crosses the macro.
#   North: AXI towards the north-east, clock, resets and scan along the rest.
set west_span [list [expr {$middle - 60}] [expr {$middle + 60}]]
set_io_pin_constraint -region "left:[join $west_span -]" \
    -pin_names [get_ports {fe_sample0[*] fe_sample1[*] fe_track[*] fe_sync fe_valid det_decision[*] det_valid}]
set_io_pin_constraint -region "right:[expr {$middle - 8}]-[expr {$middle + 8}]" \
    -pin_names [get_ports {lookup_index[*] lookup_valid lookup_word_valid}]
set_io_pin_constraint -region "top:[expr {$core_width * 0.45}]-$core_width" \
    -pin_names [get_ports {s_axi_* irq}]
set_io_pin_constraint -region "top:0-[expr {$core_width * 0.45}]" \
    -pin_names [get_ports {clk rst_n axi_clk_en scan_en scan_in[*] scan_out[*]}]

# Tap-word pins: bit b of the word sits at the height of read-data pin b mod 128 of its macro
set m6_track_offset 0.016
set m6_track_pitch 0.064
foreach half [expr {$one_table ? {} : {0 1}}] {
    set macro [dict get $sram_of table$half]
    foreach bit [lsearch -all -inline -glob [lmap term [[$macro getMaster] getMTerms] { $term getName }] rd_out*] {
        regexp {\[(\d+)\]} $bit -> index
        set box [[$macro findITerm $bit] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set y [expr {$m6_track_offset + $m6_track_pitch * round(($y - $m6_track_offset) / $m6_track_pitch)}]
        place_pin -pin_name "lookup_word\[[expr {128 * $half + $index}]\]" -layer M6 -location [list $core_width $y] -force_to_die_boundary
    }
}

if {$outline_def eq ""} {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

    # The grid's M5 straps reach the north and south edges and its M6 straps the west and east
    # edges, a VDD and a VSS strap in each half pitch. A pin on such a strap's layer and span moves
    # to the nearest free track clear of it.
    set straps [dict create M5 [list $m5_offset $m5_pitch $m5_width 0.012 0.048] M6 [list $m6_offset $m6_pitch $m6_width $m6_track_offset $m6_track_pitch]]
    set taken {}
    foreach term [$block getBTerms] {
        foreach box [[lindex [$term getBPins] 0] getBoxes] {
            set layer [[$box getTechLayer] getName]
            set along [expr {$layer eq "M5" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            dict set taken $layer $along 1
        }
    }
    set moved 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {![dict exists $straps $layer]} continue
        lassign [dict get $straps $layer] offset pitch width track_offset track_pitch
        set vertical [expr {$layer eq "M5"}]
        set along [expr {($vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set half [expr {($vertical ? [$box getDX] : [$box getDY]) / 2.0 / $dbu}]
        set reach [expr {$width / 2 + $pin_clearance + $half}]
        set center [expr {$offset + $pitch / 2 * round(($along - $offset) / ($pitch / 2))}]
        if {abs($along - $center) >= $reach} continue
        set best ""
        foreach side {-1 1} {
            set track [expr {$track_offset + $track_pitch * ($side < 0 ? floor(($center - $reach - $track_offset) / $track_pitch) : ceil(($center + $reach - $track_offset) / $track_pitch))}]
            while {[dict exists $taken $layer [expr {round($track * $dbu)}]]} { set track [expr {$track + $side * $track_pitch}] }
            if {$best eq "" || abs($track - $along) < abs($best - $along)} { set best $track }
        }
        dict set taken $layer [expr {round($best * $dbu)}] 1
        set edge [expr {$vertical ? ([$box yMin] == 0 ? 0.0 : $core_height) : ([$box xMin] == 0 ? 0.0 : $core_width)}]
        set location [expr {$vertical ? [list $best $edge] : [list $edge $best]}]
        place_pin -pin_name [$term getName] -layer $layer -location $location -force_to_die_boundary
        incr moved
    }
    puts "floorplan: $moved pins moved off the straps at the die edge"
} else {
    # Signal pins exactly as the other design has them: layer, shape and place
    set moved 0
    set pins [open $outline_def]
    set inside_pins 0
    set pin_name ""
    while {[gets $pins line] >= 0} {
        if {[string match "PINS *" $line]} { set inside_pins 1 }
        if {!$inside_pins} continue
        if {[string match "END PINS*" $line]} break
        if {[regexp {^    - (\S+) \+ NET} $line -> name]} {
            set pin_name [expr {[regexp {USE (POWER|GROUND)} $line] ? "" : $name}]
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
        }
        if {$pin_name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
            set term [$block findBTerm $pin_name]
            if {$term eq "NULL"} { error "floorplan: pin $pin_name of $outline_def is not a port here" }
            foreach bpin [$term getBPins] { odb::dbBPin_destroy $bpin }
            lassign $shape layer x1 y1 x2 y2
            if {$y + $y2 == $outline_height} {
                incr y [expr {round($outline_growth * $dbu)}]
            } elseif {$x + $x1 == 0 || $x + $x2 == $outline_width} {
                incr y [expr {round($outline_pin_shift * $dbu)}]
            }
            set bpin [odb::dbBPin_create $term]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
            incr moved
        }
    }
    close $pins
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
            error "floorplan: port [$term getName] has no pin in $outline_def"
        }
    }
    puts "floorplan: $moved pins placed as in $outline_def"

    # A one-macro tap table covers the middle of the east edge with its M4 obstruction. The east
    # pins keep their order and spread evenly along the macro's edge on the free M6 tracks, clear
    # of the M6 straps, so that the tap word crosses the macro to them on M6.
    if {$one_table} {
        set east {}
        foreach term [$block getBTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set box [[lindex [$term getBPins] 0] getBBox]
            if {[$box xMax] != round($core_width * $dbu)} continue
            lappend east [list [expr {([$box yMin] + [$box yMax]) / 2}] [$term getName]]
        }
        set east [lsort -integer -index 0 $east]
        set bottom [expr {$table_y + $table_pin_margin}]
        set top [expr {$table_y + $table_height - $table_pin_margin}]
        set reach [expr {$m6_width / 2 + $pin_clearance + 0.016}]
        set free {}
        for {set track [expr {$m6_track_offset + $m6_track_pitch * ceil(($bottom - $m6_track_offset) / $m6_track_pitch)}]} {$track <= $top} {set track [expr {$track + $m6_track_pitch}]} {
            set center [expr {$m6_offset + $m6_pitch / 2 * round(($track - $m6_offset) / ($m6_pitch / 2))}]
            if {abs($track - $center) >= $reach} { lappend free $track }
        }
        set count [llength $east]
        if {[llength $free] < $count} { error "floorplan: [llength $free] free M6 tracks along the tap table for $count east pins" }
        foreach entry $east index [lmap i [lsearch -all $east *] { expr {round($i * ([llength $free] - 1.0) / ($count - 1))} }] {
            set term [$block findBTerm [lindex $entry 1]]
            foreach bpin [$term getBPins] { odb::dbBPin_destroy $bpin }
            place_pin -pin_name [lindex $entry 1] -layer M6 -location [list $core_width [lindex $free $index]] -force_to_die_boundary
        }
        puts [format "floorplan: %d east pins in their order on M6 along the tap table, %.3f to %.3f um" $count \
            [lindex $free 0] [lindex $free end]]
    }

    # Pins taken from another design sit where its grid left room. With this grid's straps a
    # pin may land on one, which routing and the shorts check would only find much later.
    set straps [dict create M5 [list $m5_offset $m5_pitch $m5_width] M6 [list $m6_offset $m6_pitch $m6_width]]
    set close {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {![dict exists $straps $layer]} continue
        lassign [dict get $straps $layer] offset pitch width
        set vertical [expr {$layer eq "M5"}]
        set along [expr {($vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set half [expr {($vertical ? [$box getDX] : [$box getDY]) / 2.0 / $dbu}]
        set center [expr {$offset + $pitch / 2 * round(($along - $offset) / ($pitch / 2))}]
        set gap [expr {abs($along - $center) - $width / 2 - $half}]
        if {$gap < $pin_clearance} { lappend close [format "%s on %s %.3f um from a strap" [$term getName] $layer $gap] }
    }
    if {[llength $close]} {
        error "floorplan: [llength $close] pins lie within $pin_clearance um of a supply strap, such as [lindex $close 0]"
    }
}

puts [format "floorplan: utilization of the placeable area %.1f%% before scan and repair" \
    [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
save_stage 1_floorplan
