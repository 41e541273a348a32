# Settings of release 3.1, read after flow/settings.tcl: release 3.0's, laid out in release 1.1's
# slot with the scan chains reordered by leaf net in the tree stage

source table256/settings.tcl

# Floorplan
#   Release 1.1's outline and pins as they stand, so the grade's taller die and shifted pins go,
#   and with them the M6 offset that followed the pins (the M8 straps follow the M6 ones).
set m6_offset [expr {$m6_offset - $outline_pin_shift}]
set outline_growth 0.0
set outline_pin_shift 0.0
if {[info exists ::env(COMPACT_M6_SHIFT)]} { set m6_offset [expr {$m6_offset + $::env(COMPACT_M6_SHIFT)}] }

#   The tap macro keeps release 3.0's height above the bottom edge, 59.04 um, which in the
#   shorter column is 10.2 um below the middle.
set table_offset -10.2
if {[info exists ::env(T256_TABLE_OFFSET)]} { set table_offset $::env(T256_TABLE_OFFSET) }

# Scan reorder in the tree stage (doc/plan.rst, release 3.1)
set scan_reorder compact/scan_reorder.tcl
set scan_reorder_window 3         ;# leaves by height among which a leg picks the next
set scan_reorder_tolerance 1.0    ;# ps of hold cost within which leaves count as equal
set scan_reorder_reach 60         ;# longest segment that the two-opt reverses, in flops
set scan_reorder_leaf_cost 5.0    ;# um of wire that a link between two leaves counts extra
set scan_reorder_skew_cost 1.5    ;# um of wire for each ps of such a link's hold cost
set scan_reorder_derate 0.10      ;# early and late derates of the constraints, 0.95 and 1.05
