# A signal net that drives nothing goes, and so do the cells that drove only it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set busy 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set busy 1 } else { lappend inputs [$iterm getNet] }
        }
        if {$busy} continue
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] { remove_unloaded $input }
    }
}
