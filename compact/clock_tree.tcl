# Clock nets from a leaf net up to the clock port, through the buffers and gates that drive them
set clock_ancestry {}
proc clock_ancestors {name} {
    if {[dict exists $::clock_ancestry $name]} { return [dict get $::clock_ancestry $name] }
    set net [[ord::get_db_block] findNet $name]
    set path [list $name]
    while {1} {
        set input ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { set input [$pin getNet] }
            }
        }
        if {$input eq ""} break
        set net $input
        lappend path [$net getName]
    }
    dict set ::clock_ancestry $name $path
    return $path
}
