# LVT and SLVT cell models as wrappers of the kit's RVT ones: tclsh vt_cell_models.tcl OUT.v MODEL.v...

lassign $argv out
set models [lrange $argv 1 end]
if {![llength $models]} { error "vt_cell_models: no RVT model files given" }

# The kit models RVT cells only. The flavours share names and pins, so each LVT or SLVT cell
# holds its RVT twin.
set file [open $out w]
set written 0
foreach model $models {
    set source [open $model]
    set cell ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)} $line -> cell ports]} {
            set ports [lmap port [split $ports ,] { string trim $port }]
            set declarations {}
        } elseif {$cell ne "" && [regexp {^\s*(input|output)\s[^;]*;} $line declaration]} {
            lappend declarations [string trim $declaration]
        } elseif {$cell ne "" && [regexp {^\s*endmodule} $line]} {
            if {[llength $declarations]} {
                foreach vt {L SL} {
                    puts $file "module ${cell}_ASAP7_75t_$vt ([join $ports {, }]);"
                    foreach declaration $declarations { puts $file "    $declaration" }
                    set connections [lmap port $ports { string cat . $port ( $port ) }]
                    puts $file "    ${cell}_ASAP7_75t_R u_cell ([join $connections {, }]);"
                    puts $file "endmodule\n"
                    incr written
                }
            }
            set cell ""
        }
    }
    close $source
}
close $file
if {$written == 0} { error "vt_cell_models: no cell found in $models" }
puts "vt_cell_models: $written wrappers in $out"
