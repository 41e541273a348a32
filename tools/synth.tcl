# Synthesis at the slow corner: gatesyn synth.tcl top=T files=LIST sdc=S out=DIR [params=NAME=VALUE,..] [threads=N]
# [options=FILE, sourced just before synthesis, which may set synthesize_args] [srams=MACRO,..]

array set option {threads 8 params "" hierarchy flat options "" srams fakeram_256x64,fakeram7_256x32,fakeram_256x128}
foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    set option($key) $value
}
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $option(out)

set_thread_count $option(threads)

# Libraries: slow corner, LVT first, then RVT and SLVT; macros last (their time unit is ns)
set corner SS
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {INVBUF_${tag}_${corner}_nldm_220122 SIMPLE_${tag}_${corner}_nldm_211120
                   AO_${tag}_${corner}_nldm_211120 OA_${tag}_${corner}_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group].lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach sram [split $option(srams) ,] {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# Cells kept out of synthesis
#   DFFHQx4 has no scan twin; scan flops, clock gates and latches come only by instance or later.
#   Flops are LVT. The x1p and xp sizes crowd the pins, as the platform notes.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFFHQN*_R DFFHQN*_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written, each with its own flop and polarity, for the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# For counts by unit only: units kept apart in cell names, logic still optimised across them.
# The flow's netlist is flat, which came out 10% smaller.
if {$option(hierarchy) eq "units"} { set_keep_hierarchy -all -across }

set parameters {}
foreach pair [split $option(params) ,] {
    if {$pair ne ""} { lappend parameters -parameter $pair }
}
read_rtl -top $option(top) {*}$parameters {*}[split [string trim [read [open $option(files)]]]]
read_sdc -read_dir /opt/signoff $option(sdc)

# The inner stages guide the equivalence check of the layout's netlist
set synthesize_args {}
if {$option(options) ne ""} { source $option(options) }
synthesize -stages $option(out)/stages {*}$synthesize_args
report_results
report_results > $option(out)/results.txt
report_cell_usage -flat > $option(out)/cells.txt
report_estimate > $option(out)/estimate.txt
write_netlist -flat -paths $option(out)/$option(top).v

# Cells and area by unit, the first level of each cell's name (registers alone when flat)
set cells {}
set area {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> first] ? $first : "(top)"}]
    dict incr cells $unit
    if {![dict exists $area $unit]} { dict set area $unit 0.0 }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set report [open $option(out)/units.txt w]
foreach unit [lsort -dictionary [dict keys $cells]] {
    puts $report [format "%-28s %7d %10.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
close $report
