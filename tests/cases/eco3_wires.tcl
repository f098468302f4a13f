# Wire copy, held-wire and holding checks of flow/eco3.tcl on a two-cell block.
# Prints one line a case; the make target compares them.

# PROCEDURES UNDER TEST
set channel [open [file dirname [info script]]/../../flow/eco3.tcl]
set text [read $channel]
close $channel
set command ""
set wanted {layer_level wire_layers top_level wire_to_codes layer_rule codes_to_wire wire_codes changed_wires
    wire_shapes hold_nets release_nets}
set found {}
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[regexp {^proc\s+(\S+)} $command -> name] && $name in $wanted} {
        uplevel #0 $command
        lappend found $name
    }
    set command ""
}
if {[llength $found] != [llength $wanted]} {
    puts "eco3_wires: FAIL cannot find every procedure in flow/eco3.tcl (found $found)"
    exit 1
}

# BLOCK
source [file dirname [info script]]/../../flow/common.tcl
read_physical_views
set top_file $::env(ECO3_WIRES_DIR)/small.v
set channel [open $top_file w]
puts $channel "module small;\nendmodule"
close $channel
read_verilog $top_file
link_design small
initialize_floorplan -site asap7sc7p5t -die_area {0 0 20 20} -core_area {1.08 1.08 18.92 18.92}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set master [$db findMaster INVx1_ASAP7_75t_L]
foreach {name x} {driver 2160 load 12960} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x 2700
    $inst setPlacementStatus PLACED
}
set net [odb::dbNet_create $block link]
[[$block findInst driver] findITerm Y] connect $net
[[$block findInst load] findITerm A] connect $net

# A path on M2 that climbs to M6 and back, a branch from a junction, a rect
# and a pin.
proc draw {net shift} {
    set tech [[ord::get_db] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint 2500 3000
    $encoder addITerm [[[ord::get_db_block] findInst driver] findITerm Y]
    set junction [$encoder addPoint [expr {6000 + $shift}] 3000]
    $encoder addPoint 13000 3000
    $encoder addRect -50 -20 50 20
    $encoder newPath $junction ROUTED
    $encoder addPoint [expr {6000 + $shift}] 3000
    $encoder addPoint [expr {6000 + $shift}] 8000
    $encoder end
}
draw $net 0

# CASES
set start [dict create link [wire_codes $net]]
set codes [wire_to_codes $net]
odb::dbWire_destroy [$net getWire]
codes_to_wire $net $codes
puts "copy: [expr {[wire_codes $net] eq [dict get $start link] ? "same codes" : "codes differ"}]"
puts "held: [llength [changed_wires $block $start {}]] changed"

odb::dbWire_destroy [$net getWire]
draw $net 36
puts "moved: [join [changed_wires $block $start {}] { }] changed"
puts "skipped: [llength [changed_wires $block $start {link}]] changed"

puts "layers: [join [wire_layers $net] { }], top level [top_level $net]"
set high [odb::dbNet_create $block high]
set wire [odb::dbWire_create $high]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint 4000 4000
$encoder addTechVia [lindex [lmap via [$tech getVias] {expr {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6" ? $via : [continue]}}] 0]
$encoder addPoint 4000 9000
$encoder end
puts "high: [join [wire_layers $high] { }], top level [top_level $high]"

# Held nets carry their wires' shapes as special boxes, one for one, and
# are plain again once released.
proc box_set {boxes} {
    return [lsort [lmap box $boxes {join $box ,}]]
}
proc drawn_boxes {net} {
    set boxes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}
set wired [concat [drawn_boxes $net] [drawn_boxes $high]]
set held [hold_nets $block {}]
set special {}
foreach entry $held {
    lassign $entry held_net swire
    foreach box [$swire getWires] {
        lappend special [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "hold: [llength $held] nets, [expr {[box_set $wired] eq [box_set $special] ? "same shapes" : "shapes differ"}]"
release_nets $held
puts "release: [llength [lmap held_net [$block getNets] {expr {[$held_net isSpecial] ? 1 : [continue]}}]] special"
