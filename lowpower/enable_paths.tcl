# Clock gate enable paths and the axi_clk_en paths into the register file, at the slow corner in
# functional mode, with the register file's clock arrival once the tree is built
#
#   PATHS_BUILD   folder of the layout
#   PATHS_STAGE   6_place (estimated wires, ideal clocks), 7_cts or final (propagated clocks)
#   PATHS_REPORT  the table

source [file dirname [info script]]/../flow/settings.tcl
set build $::env(PATHS_BUILD)
set stage $::env(PATHS_STAGE)
read_design $stage {slow SS}
if {$stage ne "6_place"} { set ::clock_tree_built 1 }
read_constraints
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
if {$stage eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set report [open $::env(PATHS_REPORT) w]
puts $report "$stage at SS, functional mode (slack, data arrival and clock arrival at the end point in ps)"

# Enable pin of every clock gate but the AXI one and the SRAMs'
puts $report [format "\n%-48s %8s %8s %8s  %s" "clock gate enable" slack arrival clock start]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {[string match *u_axi_clock_gate* $name] || [string match *u_ram_* $name]} continue
    set path [find_timing_paths -to [get_pins $name/ENA] -path_delay max]
    if {![llength $path]} { error "enable_paths: no path to $name/ENA" }
    set start [get_full_name [get_property $path startpoint]]
    puts $report [format "%-48s %8.1f %8.1f %8.1f  %s" [string map {/u_cell ""} $name] \
        [get_property $path slack] [get_property $path arrival] [get_property $path required] $start]
}

# axi_clk_en into the register file: the worst end points
puts $report [format "\n%-48s %8s %8s %8s" "axi_clk_en to" slack arrival required]
foreach path [find_timing_paths -from [get_ports axi_clk_en] -path_delay max -group_path_count 12 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-48s %8.1f %8.1f %8.1f" $end [get_property $path slack] [get_property $path arrival] [get_property $path required]]
}

# Clock arrival at the register file's registers, on its clock gate's branch and off it
proc branch_nets {net} {
    set found [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[branch_nets [$output getNet]] }
        }
    }
    return $found
}
if {$stage ne "6_place"} {
    set block [ord::get_db_block]
    set branch {}
    foreach gate [$block getInsts] {
        if {![string match u_registers.u_register_gate.u_cell* [$gate getName]]} continue
        foreach net [branch_nets [[$gate findITerm GCLK] getNet]] { dict set branch $net 1 }
    }
    set gated {}
    set plain {}
    set earliest {}
    foreach pin [get_pins -hierarchical u_registers.*/CLK] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {![get_property $cell is_sequential] || [string match ICG* [get_name $cell]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $branch [get_full_name [get_nets -of_objects $pin]]]} { lappend gated $arrival } else { lappend plain $arrival }
        lappend earliest [list $arrival [get_full_name $pin]]
    }
    puts $report [format "\n%-48s %8s %8s %8s" "register file clock pins" count earliest latest]
    foreach {label values} [list "on the register clock gate" $gated "on the core clock" $plain] {
        if {![llength $values]} continue
        set sorted [lsort -real $values]
        puts $report [format "%-48s %8d %8.1f %8.1f" $label [llength $values] [lindex $sorted 0] [lindex $sorted end]]
    }
    puts $report "earliest register file clock pins"
    foreach entry [lrange [lsort -real -index 0 $earliest] 0 4] {
        puts $report [format "  %8.1f  %s" {*}$entry]
    }
}
close $report
