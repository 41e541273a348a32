# Netlists and the scan chain table of a layout, for the simulations and the equivalence check
#
#   NETLIST_DEF  the placed or routed DEF
#   NETLIST_OUT  folder for netlist.v, chains.svh and unscanned.v, the netlist without scan outputs

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/scan_trace.tcl
foreach lef [list $tech_lef {*}$cell_lefs {*}$sram_lefs] { read_lef $lef }
set def $::env(NETLIST_DEF)
set out $::env(NETLIST_OUT)
read_def $def
file mkdir $out

set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}

# Chains
set chains [scan_chains $block]
if {![dict size $chains]} { error "layout_netlist: $def has no scan_in ports" }
set flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} { incr flops }
}
set table [open $out/chains.svh w]
set bits [lsort -integer [dict keys $chains]]
puts $table "localparam int CHAINS = [llength $bits];"
puts $table "localparam int CHAIN_LIMIT = $scan_chain_limit;"
puts $table "localparam int SCAN_FLOPS = $flops;"
set lengths {}
set inversions {}
foreach bit $bits {
    lassign [dict get $chains $bit] members inverted end fault
    lappend lengths [llength $members]
    lappend inversions [expr {$inverted % 2}]
    set note [expr {$fault eq "" ? "" : ", $fault"}]
    puts "layout_netlist: chain $bit [llength $members] flops, [expr {$inverted % 2 ? "inverting" : "not inverting"}]$note"
}
# Index 0 is chain 0, the order of the scan_in and scan_out bits
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
close $table

write_verilog -remove_cells $physical $out/netlist.v

# The equivalence check compares functional outputs only, so scan_out becomes an inner wire of
# a copy of the netlist. Port buffers drive it by its name, so it stays declared.
set source [open $out/netlist.v]
set text [read $source]
close $source
set header [regsub {,\s*scan_out\s*\);} $text {);} text]
set declaration [regsub -line {^(\s*)output(\s+\[\d+:0\]\s+scan_out;)$} $text {\1wire\2} text]
if {$header != 1 || $declaration != 1} { error "layout_netlist: scan_out not found once in the port list of netlist.v" }
set file [open $out/unscanned.v w]
puts -nonewline $file $text
close $file
