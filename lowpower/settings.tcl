# Settings of release 2.1, read after flow/settings.tcl: the grade's, with the register clock
# gates in the tree

source grade/settings.tcl
