# Settings of release 3.0, read after flow/settings.tcl: release 2.1's, with the tap table in one
# 256 x 256 macro

source lowpower/settings.tcl

set flow_sdc constraints/t256_flow.sdc
set mode_sdc {func constraints/t256_func.sdc shift constraints/t256_shift.sdc}

# Macros: the tap table's fakeram7_256x256 in place of the two fakeram_256x128
set srams {fakeram_256x64 fakeram7_256x32 fakeram7_256x256}
set sram_lefs [lmap name $srams { string cat $platform/lef/ $name .lef }]
set libs [corner_libs SS]

# Floorplan
#   The macro stands R0, flush with the east edge, its middle table_offset um above the core's:
#   as low as the 14 um from the south band's halo allows, which leaves the east edge free above
#   it (runs/t256_trial.rst). The east pins keep their order along its edge on M6,
#   table_pin_margin um inside its ends. A soft blockage table_channel um wide west of its halo
#   keeps the placer's logic out of the tracks that the pin field's wires take (doc/plan.rst,
#   release 3.0, track budget).
set table_offset -13.44
set table_pin_margin 1.0
set table_channel 6.0
# Trials of other heights and channels, in build folders of their own
if {[info exists ::env(T256_TABLE_OFFSET)]} { set table_offset $::env(T256_TABLE_OFFSET) }
if {[info exists ::env(T256_TABLE_CHANNEL)]} { set table_channel $::env(T256_TABLE_CHANNEL) }

# Placement: the read, stored and lookup registers along the macro, before global placement
set register_places table256/read_registers.tcl

# IR drop: the specification's SRAM power at 1.2 GHz; the one macro as the two it replaces
set sram_power {fakeram_256x64 2.4 fakeram7_256x32 1.44 fakeram7_256x256 8.4}
