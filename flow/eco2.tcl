source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/routed.tcl

set out_dir $::env(ECO2_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]
set flow_dir [file normalize [file dirname [info script]]]

# PROCEDURES OF THE ROUTED REPAIR
# flow/eco.tcl is an input of release 1.0.1 and stays as it is, so its
# procedures are read from it by name, and nothing else of it is run here.
proc source_procs {file names} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set command ""
    set found {}
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^proc\s+(\S+)} $command -> name] && $name in $names} {
            uplevel #0 $command
            lappend found $name
        }
        set command ""
    }
    foreach name $names {
        if {$name ni $found} {
            error "eco2: no procedure $name in $file"
        }
    }
}
source_procs $flow_dir/eco.tcl {guide_list restore_guides extract_database net_signature}
source_procs $flow_dir/finish.tcl {box_line}

# START DATABASE
read_db $::env(ECO2_START)/lse.odb
read_corner_views
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
design_checksum $out_dir start

set routed_guides [dict create]
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
    if {[$net getWire] ne "NULL"} {
        dict set routed_guides [$net getName] [guide_list $net]
    }
}
set footprints [dict create]
foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# START EXTRACTION
# In a session of its own, as in the routed repair. The port nets lose
# inner nodes when the SPEF is read (STA-1652), as there.
source $platform_dir/setRC.tcl
suppress_message STA 1652
extract_database $::env(ECO2_START)/lse.odb $out_dir/start.spef
set before [dict create func [mode_slack func $out_dir/start.spef] shift [mode_slack shift $out_dir/start.spef]]

# LOGIC CELLS
# Function, clock, repair and hold buffers; no taps, fill, decap or macros.
proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isFiller]
        && [$master getType] ni {CORE_WELLTAP ENDCAP} && ![string match DECAP* [$master getName]]}]
}
set logic {}
foreach inst [$block getInsts] {
    if {[logic_cell $inst]} {
        lappend logic [$inst getLocation]
    }
}
puts "eco2: [llength $logic] logic cells"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside_macro {x y} {
    set clearance 1000
    foreach box $::macros {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 - $clearance && $x <= $x2 + $clearance && $y >= $y1 - $clearance && $y <= $y2 + $clearance} {
            return $box
        }
    }
    return ""
}

# GRID
# Diamonds of the rule's radius tile the core when their centres stand on
# rows one radius apart, two radii apart along a row and offset by one
# radius on every other row. The radius is the reach less the spread that a
# group is allowed around its grid point, so that every cell of the group
# is within reach. A point on a macro, or within 1 um of one, moves to the
# nearest side of it. Points that cover no logic cell, and those whose every cell is
# covered by another point, are dropped.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set spread [expr {round($::env(SPARE_SPREAD) * $dbu)}]
set radius [expr {$reach - $spread}]
set core [$block getCoreArea]
set points {}
set row_number 0
for {set y [$core yMin]} {$y <= [$core yMax] + $radius} {incr y $radius} {
    set x [expr {[$core xMin] + ($row_number % 2) * $radius}]
    for {} {$x <= [$core xMax] + $radius} {incr x [expr {2 * $radius}]} {
        set px [expr {min(max($x, [$core xMin]), [$core xMax])}]
        set py [expr {min(max($y, [$core yMin]), [$core yMax])}]
        set box [inside_macro $px $py]
        if {$box ne ""} {
            set options {}
            foreach {axis direction} {0 -1 0 1 1 -1 1 1} {
                set position [list $px $py]
                while {[set other [inside_macro {*}$position]] ne ""} {
                    lset position $axis [expr {[lindex $other [expr {$axis + ($direction > 0 ? 2 : 0)}]] + 2 * $direction * $dbu}]
                }
                lassign $position cx cy
                if {$cx > [$core xMin] && $cx < [$core xMax] && $cy > [$core yMin] && $cy < [$core yMax]} {
                    lappend options [list [expr {abs($cx - $px) + abs($cy - $py)}] $cx $cy]
                }
            }
            if {[llength $options] == 0} {
                continue
            }
            lassign [lindex [lsort -integer -index 0 $options] 0] -> px py
        }
        lappend points [list $px $py]
    }
    incr row_number
}

set covers {}
set cover_count [lrepeat [llength $logic] 0]
foreach point $points {
    lassign $point px py
    set covered {}
    set index 0
    foreach location $logic {
        if {abs([lindex $location 0] - $px) + abs([lindex $location 1] - $py) <= $radius} {
            lappend covered $index
            lset cover_count $index [expr {[lindex $cover_count $index] + 1}]
        }
        incr index
    }
    lappend covers $covered
}
set order [lsort -integer -index 1 [lmap point $points covered $covers {list $point [llength $covered] $covered}]]
set grid {}
foreach entry $order {
    lassign $entry point count covered
    if {$count == 0} {
        continue
    }
    set needed 0
    foreach index $covered {
        if {[lindex $cover_count $index] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend grid $point
    } else {
        foreach index $covered {
            lset cover_count $index [expr {[lindex $cover_count $index] - 1}]
        }
    }
}
set grid [lsort -integer -index 1 [lsort -integer -index 0 $grid]]
puts "eco2: [llength $points] lattice points, [llength $grid] kept"

# FREE SITES
# Gaps between placed cells, row by row. The soft blockages at the mouths
# of the macro channels count as taken, since they keep the mouths clear
# for routing.
set site_width 0
set row_height 0
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $row_spans] {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
set gaps [dict create]
dict for {y spans} $row_spans {
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set row_gaps {}
    foreach span $spans {
        lassign $span x1 x2 orient origin
        set cursor $x1
        foreach interval $used {
            lassign $interval a b
            if {$b <= $cursor || $a >= $x2} {
                continue
            }
            if {$a > $cursor} {
                lappend row_gaps [list $cursor $a $orient $origin]
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $x2} {
            lappend row_gaps [list $cursor $x2 $orient $origin]
        }
    }
    dict set gaps $y $row_gaps
}

# LOW SIGNAL WIRING
# Every M1 and M2 segment and every V1 and V2 via of a signal net, in 1 um
# buckets. A new cell under any of them, within ECO_WIRE_MARGIN, costs that
# net its wires, so free sites clear of them are taken first.
set margin [expr {round($::env(ECO_WIRE_MARGIN) * $dbu)}]
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set low_wiring [dict create]
proc add_low_shape {name x1 y1 x2 y2} {
    global low_wiring
    if {$x1 > $x2} {
        lassign [list $x2 $x1] x1 x2
    }
    if {$y1 > $y2} {
        lassign [list $y2 $y1] y1 y2
    }
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
            dict lappend low_wiring $bx,$by [list $x1 $y1 $x2 $y2 $name]
        }
    }
}

# Decoder opcodes: 0 to 2 start a path, 4 and 5 are points, 6 and 7 vias,
# 12 ends the wire.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 2} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
            if {$layer in $low_layers} {
                add_low_shape $name {*}[expr {$last eq "" ? [list $x $y] : $last}] $x $y
            }
            set last [list $x $y]
        } elseif {$opcode == 6 || $opcode == 7} {
            set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[$via getBottomLayer] in $low_layers && $last ne ""} {
                add_low_shape $name {*}$last {*}$last
            }
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
    }
}

# Nets with low wiring within the margin of a box.
proc nets_over {x1 y1 x2 y2} {
    global low_wiring margin
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    set nets {}
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
            if {![dict exists $low_wiring $bx,$by]} {
                continue
            }
            foreach shape [dict get $low_wiring $bx,$by] {
                lassign $shape a1 b1 a2 b2 name
                if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    lappend nets $name
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# INCREMENTAL GLOBAL ROUTE
# Layers and capacities of the global route stage, so that the tie nets'
# guides keep to them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion_before.rpt
global_route -start_incremental

# GROUP MIX
# Kind, master and count; the tie cell comes first so that the cluster
# forms around it, then the widest cells.
set mix {
    tielo TIELOx1_ASAP7_75t_L 1
    sdff SDFHx1_ASAP7_75t_L 2
    xor2 XOR2x1_ASAP7_75t_L 1
    nand3 NAND3x1_ASAP7_75t_L 1
    nor3 NOR3x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    and4 AND4x1_ASAP7_75t_L 1
    or4 OR4x1_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    and2 AND2x2_ASAP7_75t_L 1
    or2 OR2x2_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 2
}

# PLACEMENT OF A GROUP
# Each cell takes the free position nearest the grid point, by Manhattan
# distance between origins, among the positions within the spread that
# have no low wiring over them, and else among those that have. Only if
# the spread holds no free position at all is the search widened.
proc free_positions {px py width window} {
    global gaps row_height site_width
    set positions {}
    dict for {y row_gaps} $gaps {
        set dy [expr {abs($y - $py)}]
        if {$dy > $window} {
            continue
        }
        foreach gap $row_gaps {
            lassign $gap g1 g2 orient origin
            if {$g2 - $g1 < $width || $g2 <= $px - $window || $g1 >= $px + $window} {
                continue
            }
            set low [expr {$origin + (($g1 - $origin + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$origin + (($g2 - $width - $origin) / $site_width) * $site_width}]
            if {$high < $low} {
                continue
            }
            set nearest [expr {$origin + round(double($px - $origin) / $site_width) * $site_width}]
            set nearest [expr {min(max($nearest, $low), $high)}]
            foreach step {0 -1 1 -2 2 -3 3 -4 4} {
                set x [expr {$nearest + $step * $width}]
                if {$x < $low || $x > $high} {
                    continue
                }
                set distance [expr {abs($x - $px) + $dy}]
                if {$distance <= $window} {
                    lappend positions [list $x $y $distance $orient]
                }
            }
        }
    }
    return $positions
}

proc key_before {key other} {
    foreach a $key b $other {
        if {$a != $b} {
            return [expr {$a < $b}]
        }
    }
    return 0
}

proc take_sites {x y width} {
    global gaps
    set row_gaps {}
    foreach gap [dict get $gaps $y] {
        lassign $gap g1 g2 orient origin
        if {$x >= $g1 && $x + $width <= $g2} {
            if {$x > $g1} {
                lappend row_gaps [list $g1 $x $orient $origin]
            }
            if {$x + $width < $g2} {
                lappend row_gaps [list [expr {$x + $width}] $g2 $orient $origin]
            }
        } else {
            lappend row_gaps $gap
        }
    }
    dict set gaps $y $row_gaps
}

set spare_insts {}
set spare_nets {}
set group_records {}
proc place_group {number px py} {
    global block mix spread row_height spare_insts spare_nets group_records
    set tie_net [odb::dbNet_create $block [format spare_g%02d_tie $number]]
    lappend spare_nets $tie_net
    set farthest 0
    set wired 0
    foreach {kind master count} $mix {
        for {set index 1} {$index <= $count} {incr index} {
            set name [format spare_g%02d_%s $number $kind]
            if {$kind ne "tielo"} {
                append name _$index
            }
            set db_master [[ord::get_db] findMaster $master]
            set width [$db_master getWidth]
            set window $spread
            while {[llength [set positions [free_positions $px $py $width $window]]] == 0} {
                set window [expr {2 * $window}]
                if {$window > 50 * $spread} {
                    error "eco2: no free sites for $name near [expr {$px / 1000.0}] [expr {$py / 1000.0}]"
                }
            }
            set best ""
            foreach position $positions {
                lassign $position x y distance orient
                set crossed [llength [nets_over $x $y [expr {$x + $width}] [expr {$y + $row_height}]]]
                set key [list [expr {$crossed > 0}] $distance $y $x]
                if {$best eq "" || [key_before $key [lindex $best 0]]} {
                    set best [list $key $x $y $orient]
                }
            }
            lassign $best key x y orient
            set inst [odb::dbInst_create $block $db_master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            take_sites $x $y $width
            lappend spare_insts $inst
            set farthest [expr {max($farthest, [lindex $key 1])}]
            incr wired [lindex $key 0]
            if {$kind eq "tielo"} {
                [$inst findITerm L] connect $tie_net
            }
        }
    }
    lappend group_records [list $number $px $py $farthest $wired]
}

# GROUPS
# Numbered from south-west to north-east along the grid's rows.
set number 0
foreach point $grid {
    place_group [incr number] {*}$point
}

# REACH
# A group is within reach of a cell when every cell of the group is. The
# largest Manhattan distance from a point to a group follows from the
# extremes of x + y and x - y over the group's origins.
proc group_extremes {} {
    global spare_insts
    set extremes [dict create]
    foreach inst $spare_insts {
        regexp {^spare_g(\d+)_} [$inst getName] -> number
        lassign [$inst getLocation] x y
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        if {![dict exists $extremes $number]} {
            dict set extremes $number [list $sum $sum $difference $difference]
        }
        lassign [dict get $extremes $number] low_sum high_sum low_difference high_difference
        dict set extremes $number [list [expr {min($low_sum, $sum)}] [expr {max($high_sum, $sum)}] \
            [expr {min($low_difference, $difference)}] [expr {max($high_difference, $difference)}]]
    }
    return [dict values $extremes]
}

proc out_of_reach {} {
    global logic reach
    set groups [group_extremes]
    set missed {}
    foreach location $logic {
        lassign $location x y
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        set covered 0
        foreach group $groups {
            lassign $group low_sum high_sum low_difference high_difference
            if {max($sum - $low_sum, $high_sum - $sum, $difference - $low_difference, $high_difference - $difference) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend missed $location
        }
    }
    return $missed
}

# A cell left out of reach, where a group had to spread or move, gets a
# group of its own at the middle of the cells missed around it.
set added_points {}
while {[llength [set missed [out_of_reach]]] > 0} {
    if {[llength $added_points] >= 20} {
        error "eco2: [llength $missed] logic cells still out of reach after 20 added groups"
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $missed]] 0] x0 y0
    set near [lmap location $missed {
        expr {abs([lindex $location 0] - $x0) + abs([lindex $location 1] - $y0) <= $radius ? $location : [continue]}
    }]
    set xs [lsort -integer [lmap location $near {lindex $location 0}]]
    set ys [lsort -integer [lmap location $near {lindex $location 1}]]
    set point [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
    puts "eco2: [llength $missed] logic cells out of reach, group [expr {$number + 1}] added at [lmap value $point {expr {$value / 1000.0}}]"
    lappend added_points $point
    place_group [incr number] {*}$point
}

# Groups whose every logic cell is within reach of another group are taken
# out again, those that reach the fewest cells first, and the rest are
# numbered anew in their order.
proc group_reach {} {
    global logic reach spare_insts
    set reached [dict create]
    foreach inst $spare_insts {
        regexp {^spare_g(\d+)_} [$inst getName] -> number
        dict set reached $number {}
    }
    set extremes [group_extremes]
    set numbers [dict keys $reached]
    set index 0
    foreach location $logic {
        lassign $location x y
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        foreach number $numbers group $extremes {
            lassign $group low_sum high_sum low_difference high_difference
            if {max($sum - $low_sum, $high_sum - $sum, $difference - $low_difference, $high_difference - $difference) <= $reach} {
                dict lappend reached $number $index
            }
        }
        incr index
    }
    return $reached
}
set reached [group_reach]
set reach_count [lrepeat [llength $logic] 0]
dict for {group cells} $reached {
    foreach index $cells {
        lset reach_count $index [expr {[lindex $reach_count $index] + 1}]
    }
}
set removed_groups {}
foreach entry [lsort -integer -index 1 [lmap {group cells} $reached {list $group [llength $cells]}]] {
    set group [lindex $entry 0]
    set cells [dict get $reached $group]
    if {[llength [lmap index $cells {expr {[lindex $reach_count $index] < 2 ? $index : [continue]}}]] > 0} {
        continue
    }
    foreach index $cells {
        lset reach_count $index [expr {[lindex $reach_count $index] - 1}]
    }
    lappend removed_groups $group
}
set kept_insts {}
foreach inst $spare_insts {
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    if {$group in $removed_groups} {
        odb::dbInst_destroy $inst
    } else {
        lappend kept_insts $inst
    }
}
set kept_nets {}
foreach net $spare_nets {
    regexp {^spare_g(\d+)_} [$net getName] -> group
    if {$group in $removed_groups} {
        odb::dbNet_destroy $net
    } else {
        lappend kept_nets $net
    }
}
set spare_insts $kept_insts
set spare_nets $kept_nets
set renumbered [dict create]
set kept_records {}
foreach record $group_records {
    set group [format %02d [lindex $record 0]]
    if {$group ni $removed_groups} {
        dict set renumbered $group [format %02d [expr {[dict size $renumbered] + 1}]]
        lappend kept_records [lreplace $record 0 0 [scan [dict get $renumbered $group] %d]]
    }
}
set group_records $kept_records
foreach object [concat $spare_insts $spare_nets] {
    regexp {^spare_g(\d+)_(.*)$} [$object getName] -> group rest
    set name spare_g[dict get $renumbered $group]_$rest
    if {$name ne [$object getName] && ![$object rename $name]} {
        error "eco2: cannot rename [$object getName]"
    }
}
set group_count [dict size $renumbered]
puts "eco2: [llength $removed_groups] groups taken out again, $group_count groups, [llength $spare_insts] cells"
if {[llength [out_of_reach]] > 0} {
    error "eco2: logic cells out of reach after the groups were taken out"
}
check_placement -verbose
checkpoint spares

# TIES
# The group's tie cell drives every input of its cells, the flip-flops'
# clock, data, scan data and scan enable included.
foreach inst $spare_insts {
    regexp {^spare_g(\d+)_} [$inst getName] -> number
    set tie_net [$block findNet [format spare_g%s_tie $number]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
        }
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Spares are kept from every later step: no sizing, buffering or removal.
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
checkpoint ties

# The 1.1 cells keep master, place and orientation.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $footprints $name]} {
        incr changed [expr {[dict get $footprints $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
    } elseif {![string match spare_* $name]} {
        error "eco2: unexpected new cell $name"
    }
}
if {$changed > 0 || [dict size $footprints] != [llength [$block getInsts]] - [llength $spare_insts]} {
    error "eco2: $changed start cells changed"
}

# NETS TO REROUTE
# No start net changes a pin, so only the tie nets are new. The incremental
# route gives them guides, and the wired nets get their routed guides back.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && ![string match spare_* $name]
            && (![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net])} {
        error "eco2: start net $name changed its pins"
    }
}
global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion.rpt
set restored 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [dict exists $routed_guides $name]} {
        $net clearGuides
        restore_guides $net [dict get $routed_guides $name]
        incr restored
    }
}
puts "eco2: $restored wired nets get their routed guides back"

# WIRES OVER SPARES
# As in the routed repair, a kept M1 or M2 wire or V1 or V2 via across a
# new cell blocks its pin access, so its net is routed again on its guides.
set stripped {}
foreach inst $spare_insts {
    set box [$inst getBBox]
    lappend stripped {*}[nets_over [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set stripped [lsort -unique $stripped]
foreach name $stripped {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco2: [llength $stripped] nets with wires over spare cells lose their wires"

# NETS WITHOUT WIRES
set rerouted {}
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getGuides]] > 0} {
        lappend rerouted [$net getName]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
}
puts "eco2: [llength $rerouted] nets to route"
if {[llength $unguided] > 0} {
    error "eco2: [llength $unguided] unrouted nets without guides: [join [lrange $unguided 0 9] {, }]"
}
set channel [open $out_dir/rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel

# CLOCK RULES
# Kept clock wires route without their non-default rule, which the route
# session sets again, as in the routed repair.
set channel [open $out_dir/rules.txt w]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        puts $channel [list [$net getName] [$rule getName]]
        $net setNonDefaultRule NULL
    }
}
close $channel

# DETAILED ROUTE
# The routed repair's route session, in this stage's folder. A pin whose
# access point is lost stops the router with DRT-1231, even on a net that
# was not touched; such a net loses its wires too, and the route runs
# again. The session clears the stage's checksums.txt, so the lines so far
# are kept aside and put back ahead of its own.
set channel [open $out_dir/checksums.txt]
set checksum_lines [read $channel]
close $channel
set route_start [clock seconds]
set attempts 0
while {1} {
    incr attempts
    write_db $out_dir/unrouted.odb
    set log $out_dir/route_$attempts.log
    set failed [catch {exec -ignorestderr env ECO_DIR=$out_dir ECO_ROUTE_INPUT=$out_dir/unrouted.odb \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit $flow_dir/eco.tcl |& tee $log >@ stdout}]
    if {!$failed} {
        break
    }
    set channel [open $log]
    set lost {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend lost [$iterm getNet]
        }
    }
    close $channel
    if {$attempts >= 3 || [llength $lost] == 0} {
        error "eco2: detailed route failed, see $log"
    }
    foreach net [lsort -unique $lost] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        puts "eco2: [$net getName] loses its wires for a pin without access point"
    }
}
set route_seconds [expr {[clock seconds] - $route_start}]
set channel [open $out_dir/checksums.txt]
set route_lines [read $channel]
close $channel
set channel [open $out_dir/checksums.txt w]
puts -nonewline $channel $checksum_lines$route_lines
close $channel
set channel [open $out_dir/route_result.txt]
lassign [read $channel] violations route_memory
close $channel

# GROUP RECORD
# Grid point, the farthest cell's distance from it and the cells placed
# under low wiring, for every group.
set channel [open $out_dir/groups.txt w]
puts $channel [format "%-5s %9s %9s %9s %6s" group x_um y_um spread_um wired]
foreach record $group_records {
    lassign $record group px py farthest wired
    puts $channel [format "%-5d %9.3f %9.3f %9.3f %6d" $group [expr {$px / 1000.0}] [expr {$py / 1000.0}] \
        [expr {$farthest / 1000.0}] $wired]
}
close $channel

# PICTURE
# The placement with the spare cells drawn larger, in the picture's box
# format.
set picture [open $out_dir/spare_boxes.txt w]
puts $picture [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $picture [box_line macro [$inst getBBox]]
    } elseif {[string match spare_* [$inst getName]]} {
        puts $picture [box_line spare [$inst getBBox] 0.3]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        puts $picture [box_line tap [$inst getBBox]]
    } else {
        puts $picture [box_line cell [$inst getBBox]]
    }
}
close $picture

# REPORT
extract_database $out_dir/lse.odb $out_dir/after.spef
set after [dict create func [mode_slack func $out_dir/after.spef] shift [mode_slack shift $out_dir/after.spef]]
lassign [cell_figures $block] cells cell_area slvt
set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spread_groups [lmap record $group_records {expr {[lindex $record 3] > $spread ? [lindex $record 0] : [continue]}}]
set wired_cells [tcl::mathop::+ 0 {*}[lmap record $group_records {lindex $record 4}]]
set summary [open $out_dir/summary.txt w]
puts $summary "stage eco2, worst slack in ps on extracted parasitics, start and after"
puts $summary [format "%-6s %-11s %-5s %-2s %9s %9s" mode clock check "" start after]
foreach mode {func shift} {
    foreach clock {core_clk fabric_clk} {
        foreach {check corner} {setup SS hold FF} {
            puts $summary [format "%-6s %-11s %-5s %-2s %9s %9s" $mode $clock $check $corner \
                {*}[lmap figures [list $before $after] {lindex [dict get $figures $mode $clock $check] 0}]]
        }
    }
}
puts $summary "grid        [llength $points] lattice points at [expr {$radius / 1000.0}] um, [llength $grid] kept, [llength $added_points] groups added for cells out of reach"
puts $summary "spares      $group_count groups, [llength $spare_insts] cells, [format %.2f $spare_area] um2, $wired_cells under low wiring"
puts $summary "spread      [llength $spread_groups] groups beyond [expr {$spread / 1000.0}] um of their grid point[expr {[llength $spread_groups] ? ": [join $spread_groups {, }]" : ""}]"
puts $summary "route       [llength $stripped] nets stripped, [llength $rerouted] nets rerouted, $violations router violations, $route_seconds s in $attempts session(s), [format %.1f $route_memory] GB"
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
set channel [open $out_dir/checksums.txt]
puts $summary "checksum    [regsub {^eco\s+} [lindex [split [string trim [read $channel]] \n] end] {}]"
close $channel
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
close $summary
