proc fail {message} {
    puts stderr "pin_table: $message"
    exit 1
}

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# EDGES
# A signal pin has one shape, which touches the die edge that it is on.
# Supply pins are the grid straps over the block.
proc edge_of {box} {
    global die
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    }
    return ""
}

set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {!$supply && [llength $boxes] != 1} {
        fail "$name has [llength $boxes] shapes"
    }
    foreach box $boxes {
        set edge [expr {$supply ? "grid" : [edge_of $box]}]
        if {$edge eq ""} {
            fail "$name is on no die edge"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
            $x $y [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}

# TABLE
# West and east run from south to north, south and north from west to east,
# as in the pin file.
set rows [lsort -command {apply {{a b} {
    set rank {west 0 east 1 south 2 north 3 grid 4}
    set order [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
    if {$order == 0} {
        set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
    }
    return $order
}}} $rows]
set table [open $::env(PIN_TABLE) w]
puts $table "pin,direction,edge,layer,x_um,y_um,x1_um,y1_um,x2_um,y2_um"
set counts [dict create]
foreach row $rows {
    lassign $row edge along name direction layer x y x1 y1 x2 y2
    puts $table [join [list $name $direction $edge $layer {*}[lmap value [list $x $y $x1 $y1 $x2 $y2] {format %.3f $value}]] ,]
    dict lappend counts "$edge $layer" $along
}
close $table

# SUMMARY
dict for {key positions} $counts {
    puts [format "pin_table: %-10s %4d shapes from %8.3f to %8.3f um" $key [llength $positions] \
        [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
