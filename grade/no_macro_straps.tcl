# The grade without the macros' own M5 straps, read in place of grade/settings.tcl by
# make grade-no-straps: a measure of the drop margin that those straps give, not a design
source grade/settings.tcl
set sram_m5_straps {}
