# Mode func of release 3.0: the grade's constraints, with the tap table's one 256 x 256 macro
# among the SRAMs that take the macros' wider derate

set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram7_256x256}
source [file dirname [info script]]/grade_func.sdc
