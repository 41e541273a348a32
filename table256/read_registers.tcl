# Release 3.0: the tap table's read, stored and lookup registers stand along the 256 x 256 macro's
# pin field, bit by bit over the macro's whole height, before the first global placement.
#
# The macro has its 256 read-data pins in the lowest 36.8 um of its west edge, and the tap word
# leaves it on M6 to east pins spread over the whole 84 um. Bit i's three registers (read word,
# stored word, lookup word) go to the row at the height of the i-th 256th of the macro's edge,
# side by side, west of the pin field's channel (table_channel um beyond the halo), so that the
# read data fan out over the channel's height instead of crowding the field, and each lookup
# register faces its east pin. They are FIRM: the placers build the rest around them.
# Sourced by flow/place_initial.tcl where register_places names this script.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro [$block findInst u_tap_table.u_ram_table.u_macro]
if {$macro eq "NULL"} { error "read registers: no tap-table macro u_tap_table.u_ram_table.u_macro" }
set box [$macro getBBox]
set east [expr {[$box xMin] - round(($sram_halo + $table_channel) * $dbu)}]
set bottom [$box yMin]
set height [$box getDY]

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $east && [$row_box xMax] >= $east} {
        dict set rows [$row_box yMin] $row
    }
}
set row_height [[lindex [dict values $rows] 0] getBBox]
set row_height [$row_height getDY]

# The registers of each bit, by name
set bits {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tap_table\.(read|stored|lookup)_word_q\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} {
        dict set bits $bit $kind $inst
    }
}
if {[dict size $bits] != 256} { error "read registers: [dict size $bits] bits found, not 256" }
dict for {bit kinds} $bits {
    if {![dict exists $kinds read] || ![dict exists $kinds lookup]} { error "read registers: bit $bit lacks its read or lookup register" }
}

# Fixed cells already in the rows (taps): a register moves west past them
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    dict lappend fixed [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
}

set site [expr {round(0.054 * $dbu)}]
set placed 0
for {set bit 0} {$bit < 256} {incr bit} {
    set y [expr {$bottom + round(($bit + 0.5) * $height / 256.0)}]
    set row_y ""
    foreach key [dict keys $rows] {
        if {$row_y eq "" || abs($key + $row_height / 2 - $y) < abs($row_y + $row_height / 2 - $y)} { set row_y $key }
    }
    if {abs($row_y + $row_height / 2 - $y) > $row_height} { error "read registers: no row at bit $bit" }
    set row [dict get $rows $row_y]
    set taken [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]
    set x $east
    foreach kind {read stored lookup} {
        # The stored word's top bits are never read, and synthesis leaves them out
        if {![dict exists $bits $bit $kind]} continue
        set inst [dict get $bits $bit $kind]
        set width [[$inst getMaster] getWidth]
        set left [expr {$site * (($x - $width) / $site)}]
        foreach span [lsort -integer -decreasing -index 0 $taken] {
            lassign $span from to
            if {$left < $to && $left + $width > $from} { set left [expr {$site * (($from - $width) / $site)}] }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        lappend taken [list $left [expr {$left + $width}]]
        set x $left
        incr placed
    }
}
puts [format "read registers: %d registers of 256 bits along the tap table, east edge at %.3f um" $placed [expr {$east / double($dbu)}]]
