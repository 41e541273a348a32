# Scan chain view of a routed layout: each chain's ports, and its flops in shift order
#
#   SCAN_VIEW_DEF  the routed DEF
#   SCAN_VIEW_OUT  the view to write

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/scan_trace.tcl
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
set def $::env(SCAN_VIEW_DEF)
read_def $def

set block [ord::get_db_block]
set chains [scan_chains $block]
if {![dict size $chains]} { error "scan_view: $def has no scan_in ports" }
set scan_flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} { incr scan_flops }
}

# The database keeps DEF's escapes; the view gives names as the netlist has them
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

# Inversions from NET to the next stop NAME, as the chain trace counted them
proc step_to {net name} {
    foreach stop [scan_next $net] {
        lassign $stop kind target inversions
        if {$kind eq "flop"} { set target [$target getName] }
        if {$target eq $name} { return $inversions }
    }
    error "scan_view: [$net getName] does not reach $name"
}

set view [open $::env(SCAN_VIEW_OUT) w]
puts $view "# generated-by scripts/scan_view.tcl"
puts $view [string trim {
# Scan chains in shift order. Position 1 takes scan_in and the last position drives scan_out,
# so the bit shifted in first sits at position n after n shift cycles.
# Instance names are the netlist's, without Verilog's escape; the dots belong to the names.
# INVERTED is yes on a flop line where the value the flop holds (the value at its scan data
# pin) is the complement of the bit shifted in, and on a chain line where scan_out shows the
# complement.
#
# chain CHAIN SCAN_IN SCAN_OUT FLOPS INVERTED
# flop CHAIN POSITION INSTANCE CELL SCAN_DATA_PIN OUTPUT_PIN INVERTED
}]

set on_chains 0
set longest 0
foreach bit [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $bit] flops inversions end fault
    if {$fault ne ""} { error "scan_view: chain $bit $fault" }
    set scan_in "scan_in\[$bit\]"
    set yes_no [expr {$inversions % 2 ? "yes" : "no"}]
    puts $view ""
    puts $view "chain $bit $scan_in $end [llength $flops] $yes_no"

    # Polarity along the chain: the path to each SI pin, then the flop's own QN
    set polarity 0
    set net [[$block findBTerm $scan_in] getNet]
    set position 0
    foreach name $flops {
        set flop [$block findInst $name]
        set polarity [expr {($polarity + [step_to $net $name]) % 2}]
        incr position
        puts $view [format "flop %d %d %s %s SI QN %s" $bit $position [plain $name] \
            [[$flop getMaster] getName] [expr {$polarity ? "yes" : "no"}]]
        set polarity [expr {1 - $polarity}]
        set net [[$flop findITerm QN] getNet]
    }
    set polarity [expr {($polarity + [step_to $net $end]) % 2}]
    if {$polarity != $inversions % 2} {
        error "scan_view: chain $bit reaches $end with polarity $polarity, the trace with [expr {$inversions % 2}]"
    }

    incr on_chains [llength $flops]
    set longest [expr {max($longest, [llength $flops])}]
    puts "scan_view: chain $bit [llength $flops] flops, scan_out inverted $yes_no"
}
close $view

if {$on_chains != $scan_flops} { error "scan_view: chains hold $on_chains of $scan_flops scan flops" }
puts "scan_view: [dict size $chains] chains, $on_chains flops, longest $longest"
