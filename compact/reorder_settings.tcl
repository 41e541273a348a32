# Release 3.0's settings with the scan chains reordered by leaf net in the tree stage, for the
# measurement on release 3.0's own floorplan

source table256/settings.tcl

# Scan reorder
set scan_reorder compact/scan_reorder.tcl
set scan_reorder_window 3         ;# leaves by height among which a leg picks the next
set scan_reorder_tolerance 1.0    ;# ps of clock arrival within which leaves count as equal
set scan_reorder_reach 60         ;# longest segment that the two-opt reverses, in flops
set scan_reorder_leaf_cost 5.0    ;# um of wire that a link between two leaves counts extra
set scan_reorder_skew_cost 1.5    ;# um of wire for each ps of late capture clock on such a link
set scan_reorder_derate 0.10      ;# early and late cell and net derates of the constraints, 0.95 and 1.05
