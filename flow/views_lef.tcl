proc fail {message} {
    puts stderr "views_lef: $message"
    exit 1
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef $::env(VIEWS_LEF)

# SUPPLY PIN LAYER
# The supply pins are the grid's top straps, where the chip grid lands. Their
# layer holds no other grid shape, which is checked here, and no signal,
# which the routing layer limit keeps to M7. So it is left open rather than
# blocked. Implant layers are no routing obstruction and are left out too.
set pin_layers {}
set pin_boxes 0
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "the block has no $name pin"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend pin_layers $layer
            }
            incr pin_boxes
        }
    }
}
set grid_boxes 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in $pin_layers} {
                incr grid_boxes
            }
        }
    }
}
if {$grid_boxes != $pin_boxes} {
    fail "$grid_boxes grid shapes on $pin_layers against $pin_boxes supply pin shapes"
}
set kept_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $pin_layers} {
        lappend kept_layers [$layer getName]
    }
}

# ABSTRACT
# Every layer that the block uses is blocked over its whole extent.
write_abstract_lef -bloat_occupied_layers $lef.full

# OBSTRUCTIONS
set source [open $lef.full]
set lines [split [read $source] \n]
close $source
set output [open $lef w]
set in_obstruction 0
set keep 1
set blocked {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $kept_layers}]
        if {$keep} {
            lappend blocked $layer
        }
    }
    if {$keep} {
        puts $output $line
    }
}
close $output
file delete $lef.full

# CONTENTS
set source [open $lef]
set text [read $source]
close $source
foreach {name use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $name\\s+DIRECTION \\w+ ;\\s+USE $use ;\\s+PORT\\s+LAYER ([join $pin_layers |]) ;" $text]} {
        fail "$lef has no $use pin $name on $pin_layers"
    }
}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string first "PIN [$bterm getName]\n" $text] < 0} {
        fail "$lef has no pin [$bterm getName]"
    }
    incr signals
}
set top_level [[$tech findLayer [lindex $pin_layers 0]] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level && [$layer getName] ni $blocked} {
        fail "$lef does not block [$layer getName]"
    }
}
puts "views_lef: $lef with $signals signal pins, VDD and VSS on $pin_layers ($pin_boxes shapes), blocked on $blocked"
