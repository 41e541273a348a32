# Settings of the 1.2 GHz grade, read after flow/settings.tcl

set flow_sdc constraints/grade_flow.sdc
set mode_sdc {func constraints/grade_func.sdc shift constraints/grade_shift.sdc}

# Floorplan
#   Release 1.1's outline, 6.48 um taller (three steps of 2.16 um), since the grade's cells took
#   55.1% of its placeable area when routed. The macros between the bands follow the middle of
#   the core up by 3.24 um. The west and east pins move up by 3.264 um, the nearest multiple
#   of both pin track pitches (0.048 on M4, 0.064 on M6), and keep their order; the M6 straps
#   move with them, so that no pin lands on a strap at the die edge.
set outline_def build/metal/final.def
set outline_growth 6.48
set outline_pin_shift 3.264

# The trial placed the grade in release 1.1's outline as it stands
if {[info exists ::env(GRADE_TRIAL)]} {
    set outline_growth 0.0
    set outline_pin_shift 0.0
}
set m6_offset [expr {$m6_offset + $outline_pin_shift}]

# Power grid
#   At 1.2 GHz the drop builds up in the thin M5 straps over the SRAMs, which carry each
#   macro's current from its M4 pins up to the M6 straps (runs/grade_power_grid.rst). The macros
#   get M5 straps of their own, a VDD and a VSS strap every 1.35 um in place of every 5.4 um.
set sram_m5_straps {0.12 1.35 0.3}

# Hold repair: the released 10 ps margin left the grade's worst hold at +8.6 ps at FF after
#   routing (runs/grade_signoff.rst), under the flow's 10 ps aim, so the grade repairs with 15 ps
set hold_margin 15

# IR drop: the specification's SRAM power at 1.2 GHz, 1.2 times the 1.0 GHz figures
set sram_power {fakeram_256x64 2.4 fakeram7_256x32 1.44 fakeram_256x128 4.2}
