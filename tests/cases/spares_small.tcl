source [file dirname [info script]]/../../flow/common.tcl

read_physical_views

# EMPTY TOP
# The floorplan commands need a linked design, so an empty module is linked
# and every instance is made in the database afterwards.
set top_file [file dirname $::env(GOOD_ODB)]/spares_small.v
set channel [open $top_file w]
puts $channel "module spares_small;\nendmodule"
close $channel
read_verilog $top_file
link_design spares_small

# FLOORPLAN
initialize_floorplan -site asap7sc7p5t -die_area {0 0 124 64} -core_area {2.16 2.16 121.84 61.84}
source $platform_dir/openRoad/make_tracks.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# LOGIC CELLS
# Twelve inverters around each group centre, at most 15 um from it. With the
# middle group gone, its inverters lie 27 um or more from the other centres.
set centres {1 {20 32} 2 {62 32} 3 {104 32}}
set offsets {
    -15 0  15 0  0 -15  0 15
    -7.5 -7.5  7.5 -7.5  -7.5 7.5  7.5 7.5
    -7.5 0  7.5 0  0 -7.5  0 7.5
}
set inverter [$db findMaster INVx1_ASAP7_75t_R]
set count 0
foreach {number centre} $centres {
    lassign $centre x y
    foreach {dx dy} $offsets {
        place_at [odb::dbInst_create $block $inverter u_logic_[incr count]] [expr {$x + $dx}] [expr {$y + $dy}]
    }
}

# SPARE GROUPS
# The cells of a group are set out in three rows at the centre and then
# legalized together with the logic cells.
set mix {
    inv INVx1 2  buf BUFx2 2  nand2 NAND2x1 2  nor2 NOR2x1 2
    and2 AND2x2 1  or2 OR2x2 1  and4 AND4x1 1  or4 OR4x1 1
    aoi21 AOI21x1 1  oai21 OAI21x1 1  ao22 AO22x1 1  xor2 XOR2x1 1
    nand3 NAND3x1 1  nor3 NOR3x1 1  sdff SDFHx1 2
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {number centre} $centres {
    lassign $centre x y
    set prefix [format spare_g%02d $number]
    set members {}
    foreach {kind cell count} $mix {
        for {set index 1} {$index <= $count} {incr index} {
            lappend members [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_${kind}_$index]
        }
    }
    set tielo [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
    set cursors [list [expr {$x - 2}] [expr {$x - 2}] [expr {$x - 2}]]
    set slot 0
    foreach inst [concat $members [list $tielo]] {
        set row [expr {$slot % 3}]
        place_at $inst [lindex $cursors $row] [expr {$y + ($row - 1) * $row_height}]
        lset cursors $row [expr {[lindex $cursors $row] + [[$inst getMaster] getWidth] / double($dbu)}]
        incr slot
    }

    set net [odb::dbNet_create $block ${prefix}_tie]
    [$tielo findITerm L] connect $net
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
}

detailed_placement
check_placement -verbose

# Connections are made first, because dont_touch blocks later edits.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
write_db $::env(GOOD_ODB)

# BAD INPUT
# The middle group goes, so its twelve inverters are out of reach and the
# group count is one short.
set net [$block findNet spare_g02_tie]
$net setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match spare_g02_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
odb::dbNet_destroy $net
write_db $::env(GROUP_REMOVED_ODB)
