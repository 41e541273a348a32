# Flow settings, by stage

# Platform and run
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set design atic
set threads 8
set flow_sdc constraints/atic_flow.sdc
set mode_sdc {func constraints/atic_func.sdc shift constraints/atic_shift.sdc}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set srams {fakeram_256x64 fakeram7_256x32 fakeram_256x128}
set sram_lefs [lmap name $srams { string cat $platform/lef/ $name .lef }]
# Liberty of a corner; the SRAMs have a typical view only, which stands in at every corner
proc corner_libs {corner} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} { lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach name $::srams { lappend libs $::platform/lib/NLDM/$name.lib }
    return $libs
}
set libs [corner_libs SS]
set corners {slow SS fast FF}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.52
set growth_allowance 1.17  ;# scan, clock tree and repair on top of the synthesized area, measured when routed
set aspect 2.0             ;# height over width
set outline_def ""         ;# a DEF whose outline and signal pins are kept, in place of the derived ones
set outline_growth 0.0     ;# um added to that outline's height; north pins move with the edge
set outline_pin_shift 0.0  ;# um by which its west and east pins move up
set sram_halo 1.5
set channel_width 8.0      ;# between facing macros, for 139 pins a side
set edge_clearance 14.0    ;# shortest macro distance from a core edge that keeps tapped rows
set band_clearance 14.0    ;# from the north and south bands to the tap-table column
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set m7_reserved_share [expr {1.0 / 3}]
set m7_stripe_pitch 10.8   ;# one reserved stripe of 3.6 um in each 10.8 um
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Power grid
set rail_width 0.018
set row_pitch 0.27
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set sram_m5_straps {}       ;# width, pitch and offset of M5 straps of the macros' own, if any
set pin_clearance 0.1      ;# between a pin and a strap of its layer at the die edge
set m8_width 1.6
set m8_pitch 5.4           ;# a VDD and a VSS strap over every pair of M6 straps
set m9_width 2.0
set m9_pitch 6.0           ;# a VDD and a VSS strap of the widest M9 that the rules allow, 1 um apart

# Scan
set scan_chain_target 225
set scan_chain_limit 250
set scan_cells {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_exempt {*u_core_reset_sync* *u_axi_reset_sync*}

# Placement
set place_density 0.60
set place_seed 1
set spare_pitch 20.0       ;# spare cell groups on a square grid, for metal and placement changes
set eco_pin_keepout 6.0    ;# new cells of an ECO start this far west of the tap table's pin column
set eco_isolation_slack 60 ;# ps: below this, frozen nets hide an ECO's new loads behind a buffer
set eco_isolation_buffer BUFx2_ASAP7_75t_R
set eco_setup_margin 15    ;# ps, for the ECO's repair
set metal_min_slack 100    ;# ps at the slow corner, for every net that a metal change touches
set metal_layers {M1 M2 M3 M4}
# The clock inverters (CKINVDC) are kept for clocks: repair took them as data inverters, which
# the scan chain trace does not follow
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* DFFHQN*_R DFFHQN*_SL SDF*_R SDF*_SL CKINVDC*}

# Clock tree: LVT buffers, wires estimated on M5, skew bounded so that port registers stay near
# the mean arrival
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 20
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set hold_margin 10         ;# flat timing at the SoC top reads hold inside a block a few ps worse

# IR drop: the SRAMs' power from the specification, in mW, and a fixed input activity
set sram_power {fakeram_256x64 2.0 fakeram7_256x32 1.2 fakeram_256x128 3.5}
set ir_activity 0.2
set supply_volts {SS 0.63 TT 0.70 FF 0.77}

# Routing: the platform's adjustment of 25% on every signal layer
set route_adjustment 0.25
# Filler and decap of each threshold voltage, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# Reading a design, at the slow corner alone or, from the clock tree on, at the slow and fast ones
proc read_design {{stage ""} {corners ""}} {
    foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::sram_lefs] { read_lef $lef }
    if {$corners eq ""} {
        foreach lib $::libs { read_liberty $lib }
    } else {
        define_corners {*}[dict keys $corners]
        dict for {corner tag} $corners {
            foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
        }
    }
    if {$stage eq ""} {
        read_verilog $::build/synth/$::design.v
        link_design $::design
    } else {
        read_db $::build/$stage.odb
    }
    set_thread_count $::threads
}

# Constraints: a query in them that finds nothing stops the flow
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query __$query
        proc $query {args} [string map [list QUERY $query] {
            set found [__QUERY {*}$args]
            if {![llength $found]} { lappend ::unmatched "QUERY $args" }
            return $found
        }]
    }
    set ::unmatched {}
    read_sdc $::flow_sdc
    foreach query $queries {
        rename $query {}
        rename __$query $query
    }
    if {[llength $::unmatched]} { error "constraints: these find nothing: [join $::unmatched {; }]" }
}

# Checks at the end of a stage: constraints cover every endpoint, every supply pin is joined
# and the grid holds together
proc check_stage {} {
    if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
        error "check: the constraints leave ports or clocks undefined"
    }

    # Inputs that the logic never reads (the AXI prot bits and address bits 1:0) end no path.
    # Some timers list them as unconstrained endpoints once their delay has a reference pin
    # after the tree, so only other endpoints count here.
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set untimed {}
    foreach line [lrange [split [string trim $text] \n] 1 end] {
        set name [string trim $line]
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
        lappend untimed $name
    }
    if {[llength $untimed]} { error "check: [llength $untimed] endpoints are untimed, such as [lindex $untimed 0]" }
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} { error "check: [llength $loose] supply pins are unconnected, such as [lindex $loose 0]" }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

# Saving a stage: database for the next stage, DEF for OpenROAD and sign-off
proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# A design with settings of its own (the 1.2 GHz grade) reads them last
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
