# Settings of release 2.1, read after flow/settings.tcl: the grade's, with the register clock
# gates in the tree

source grade/settings.tcl

# Clock tree
#   Each register clock gate is copied for every group of registers of its bank that lie side
#   by side (lowpower/split_clock_gates.tcl), so that the tree reaches the copies at its leaves
set clock_gate_split lowpower/split_clock_gates.tcl
set clock_gate_group 24
set clock_gate_cell ICGx2_ASAP7_75t_L
