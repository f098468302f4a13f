source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/routed.tcl

set out_dir $::env(ECO3_DIR)
set flow_dir [file normalize [file dirname [info script]]]
# M6 to M9 and V5 to V9 keep every shape.
set lowest_held_level 5.5

# Routing level of a layer: M1 is 1, V1 is 1.5, M6 is 6.
proc layer_level {layer} {
    if {![regexp {^(M|V)(\d+)$} [$layer getName] -> kind number]} {
        error "eco3: layer [$layer getName] has no routing level"
    }
    return [expr {$kind eq "M" ? double($number) : $number + 0.5}]
}

# Layers of a net's wiring, vias by their own names. A via moves the path
# to its other layer.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set layer ""
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 2} {
            set layer [$decoder getLayer]
        } elseif {$opcode == 4 || $opcode == 5} {
            lappend layers [$layer getName]
        } elseif {$opcode == 6 || $opcode == 7} {
            set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
            lappend layers V[string range [[$via getBottomLayer] getName] 1 end]
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
    }
    return [lsort -unique -dictionary $layers]
}

proc top_level {net} {
    set tech [[ord::get_db] getTech]
    set level 0
    foreach name [wire_layers $net] {
        set level [expr {max($level, [layer_level [$tech findLayer $name]])}]
    }
    return $level
}

# WIRE CODES
# A wire as a list of codes that name layers, vias and pins, so that it can
# be written into another database of the same technology. Decoder opcodes:
# 0 path, 1 junction, 4 point, 5 point with extension, 6 via, 7 tech via,
# 8 rect, 9 and 10 pin, 11 non-default rule, 12 end.
proc wire_to_codes {net} {
    set wire [$net getWire]
    set codes {}
    set points [dict create]
    set last {0 0}
    set cursor 0
    set mark 0
    set branch 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        set index [$decoder getJunctionId]
        if {$opcode != 8} {
            set mark $index
        }
        switch -- $opcode {
            0 { lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1 {
                set junction [$decoder getJunctionValue]
                set last [dict get $points $junction]
                lappend codes [list junction $junction [$decoder getWireType]]
                set branch 1
            }
            4 {
                # A branch's first point is the junction, which the encoder
                # writes with the branch itself.
                set last [lrange [$decoder getPoint] 0 1]
                dict set points $index $last
                if {$branch} {
                    set branch 0
                    lappend codes [list branch_point $index]
                } else {
                    lappend codes [list point $index {*}$last]
                }
            }
            5 {
                if {$branch} {
                    error "eco3: net [$net getName] starts a branch with an extension, which the copy does not handle"
                }
                set last [lrange [$decoder getPoint_ext] 0 1]
                dict set points $index $last
                lappend codes [list point_ext $index {*}[$decoder getPoint_ext]]
            }
            6 {
                dict set points $index $last
                lappend codes [list via $index [[$decoder getVia] getName]]
            }
            7 {
                dict set points $index $last
                lappend codes [list tech_via $index [[$decoder getTechVia] getName]]
            }
            8 {
                # The decoder gives a rect's offsets only by reference, so
                # they are read from the wire's words: the rect code (14)
                # and its four operands.
                set cursor [expr {max($cursor, $mark)}]
                while {$cursor < [$wire length] && ([$wire getOpcode $cursor] & 31) != 14} {
                    incr cursor
                }
                if {$cursor + 3 >= [$wire length]} {
                    error "eco3: net [$net getName] has a rect without its words"
                }
                lappend codes [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$cursor + $offset}]}]]
                incr cursor 4
            }
            9 {
                set iterm [$decoder getITerm]
                lappend codes [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { lappend codes [list bterm [[$decoder getBTerm] getName]] }
            11 {
                set rule [$decoder getRule]
                lset codes end [linsert [lindex $codes end] end [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
            default { error "eco3: net [$net getName] has wire code $opcode, which the copy does not handle" }
        }
    }
    return $codes
}

proc layer_rule {name layer} {
    set rule [[ord::get_db_block] findNonDefaultRule $name]
    if {$rule eq "NULL"} {
        set rule [[[ord::get_db] getTech] findNonDefaultRule $name]
    }
    return [$rule getLayerRule [[[ord::get_db] getTech] findLayer $layer]]
}

proc codes_to_wire {net codes} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach code $codes {
        set arguments [lassign $code kind]
        switch -- $kind {
            path {
                lassign $arguments layer type rule rule_layer
                set layer [[[ord::get_db] getTech] findLayer $layer]
                if {$rule eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type [layer_rule $rule $rule_layer]
                }
            }
            junction {
                lassign $arguments junction type rule rule_layer
                if {$rule eq ""} {
                    $encoder newPath [dict get $ids $junction] $type
                } else {
                    $encoder newPath [dict get $ids $junction] $type [layer_rule $rule $rule_layer]
                }
            }
            point {
                lassign $arguments index x y
                dict set ids $index [$encoder addPoint $x $y]
            }
            branch_point {
                dict set ids [lindex $arguments 0] [lindex $arguments 0]
            }
            point_ext {
                lassign $arguments index x y extension
                dict set ids $index [$encoder addPoint $x $y $extension]
            }
            via {
                lassign $arguments index via
                set block_via [[ord::get_db_block] findVia $via]
                if {$block_via eq "NULL"} {
                    error "eco3: net [$net getName] uses via $via, which the database does not have"
                }
                dict set ids $index [$encoder addVia $block_via]
            }
            tech_via {
                lassign $arguments index via
                dict set ids $index [$encoder addTechVia [[[ord::get_db] getTech] findVia $via]]
            }
            rect {
                $encoder addRect {*}$arguments
            }
            iterm {
                lassign $arguments inst pin
                $encoder addITerm [[[ord::get_db_block] findInst $inst] findITerm $pin]
            }
            bterm {
                $encoder addBTerm [[ord::get_db_block] findBTerm [lindex $arguments 0]]
            }
        }
    }
    $encoder end
}

# A wire's shapes as {via VIA X Y} or {rect LAYER X1 Y1 X2 Y2}. They are
# read at once, since the iterator reuses one shape object.
proc wire_shapes {net} {
    set shapes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lappend shapes [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Held nets get their shapes as special wires and lose them again for
# the rule check, which must see them as the final database has them.
proc hold_nets {block touched} {
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $touched} {
            continue
        }
        $net clearGuides
        set special ""
        if {[$net getWire] ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            foreach shape [wire_shapes $net] {
                if {[lindex $shape 0] eq "via"} {
                    odb::dbSBox_create $special {*}[lrange $shape 1 3] NONE
                } else {
                    odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
                }
            }
        }
        $net setSpecial
        lappend held [list $net $special]
    }
    return $held
}

proc release_nets {held} {
    foreach entry $held {
        lassign $entry net special
        if {$special ne ""} {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}

# The router's own rule check over each touched net's wiring, 1 um
# around it. Only markers that name a touched net count.
proc touched_markers {block touched report} {
    set dbu [$block getDbUnitsPerMicron]
    set markers {}
    foreach name $touched {
        set net [$block findNet $name]
        set boxes [lmap shape [wire_shapes $net] {lrange $shape end-3 end}]
        set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $dbu}]
        set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $dbu}]
        set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $dbu}]
        set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $dbu}]
        file delete $report
        drt::check_drc_cmd $report $x1 $y1 $x2 $y2 ""
        set channel [open $report]
        set text [read $channel]
        close $channel
        foreach {match kind sources a1 b1 a2 b2 layer} [regexp -all -inline \
                {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
            set nets [lmap source $sources {regsub {^net:} $source {}}]
            set involved [lmap net $nets {expr {$net in $touched ? $net : [continue]}}]
            if {[llength $involved] > 0} {
                lappend markers [list $kind $layer [expr {round($a1 * $dbu)}] [expr {round($b1 * $dbu)}] \
                    [expr {round($a2 * $dbu)}] [expr {round($b2 * $dbu)}] $nets $involved]
            }
        }
    }
    return [lsort -unique $markers]
}

# SCRATCH ROUTE SESSION
# Run from the DEF of the edited database, since the router stops at its end
# (DRT-0300) on a database that keeps the access points of an earlier route.
# Every net that the patch does not touch becomes a special net whose wires
# are fixed shapes, so that the router sees them and cannot move them. Only
# the touched nets' wires leave this session, as a list of wire codes.
if {[info exists ::env(ECO3_SCRATCH)]} {
    foreach lef $::env(ECO3_LEFS) {
        read_lef $lef
    }
    read_def $out_dir/unrouted.def
    set block [ord::get_db_block]
    set_thread_count $::env(THREADS)
    set channel [open $out_dir/touched.txt]
    set touched [read $channel]
    close $channel

    set held [hold_nets $block $touched]
    puts "eco3: [llength $held] nets held as special wiring, [llength $touched] nets to route"
    set_routing_layers -signal $::env(ECO3_SIGNAL_LAYERS) -clock $::env(ECO3_CLOCK_LAYERS)
    global_route -verbose -congestion_report_file $out_dir/congestion.rpt
    detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 1 \
        -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    release_nets $held

    # Decoder opcodes: 0 path, 1 junction, 2 short, 4 point, 5 point with
    # extension, 6 via, 7 tech via, 8 rect, 9 and 10 pin, 11 rule, 12 end.
    set channel [open $out_dir/routed_wires.txt w]
    foreach name $touched {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "eco3: touched net $name has no wire after the route"
        }
        set codes [wire_to_codes $net]
        puts $channel [list $name $codes]
    }
    close $channel
    set channel [open $out_dir/route_result.txt w]
    puts $channel "[detailed_route_num_drvs] [peak_memory_gb]"
    close $channel
    exit
}

# RULE CHECK SESSION
# The router's own rule check of the touched nets on the database as it
# will be written. It runs in a fresh session, because in the route session
# the router still sees the held nets as special wiring, and it does not
# hold its corner spacing against special wiring.
if {[info exists ::env(ECO3_CHECK)]} {
    read_db $out_dir/check.odb
    set block [ord::get_db_block]
    set_thread_count $::env(THREADS)
    set channel [open $out_dir/touched.txt]
    set touched [read $channel]
    close $channel
    set channel [open $out_dir/markers_found.txt w]
    foreach marker [touched_markers $block $touched $out_dir/check.rpt] {
        puts $channel $marker
    }
    close $channel
    exit
}

file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]

# PROCEDURES OF THE EARLIER STAGES
# flow/eco.tcl is an input of release 1.0.1 and stays as it is, so its
# procedures are read from it by name.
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
            error "eco3: no procedure $name in $file"
        }
    }
}
source_procs $flow_dir/eco.tcl {extract_database net_signature}
source_procs $flow_dir/finish.tcl {box_line}

# START DATABASE
read_db $::env(ECO3_START)/lse.odb
read_corner_views
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
design_checksum $out_dir start

# A wire's codes, word for word, to show afterwards that a net kept it.
proc wire_codes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    return $codes
}

# Nets, other than supplies and those skipped, whose wire codes differ from
# the start's.
proc changed_wires {block start_codes skipped} {
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || $name in $skipped} {
            continue
        }
        if {![dict exists $start_codes $name] || [dict get $start_codes $name] ne [wire_codes $net]} {
            lappend changed $name
        }
    }
    return $changed
}

set start_codes [dict create]
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_codes [$net getName] [wire_codes $net]
        dict set signatures [$net getName] [net_signature $net]
    }
}
set footprints [dict create]
foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# START EXTRACTION
# In a session of its own on the start database, as in the routed repair.
source $platform_dir/setRC.tcl
suppress_message STA 1652
extract_database $::env(ECO3_START)/lse.odb $out_dir/start.spef
set before [dict create func [mode_slack func $out_dir/start.spef] shift [mode_slack shift $out_dir/start.spef]]

# QUERIES
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco3: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco3: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco3: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco3: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
    }
    return $inst
}

# Nets that carry one signal: the net, the buffers upstream of it and the
# buffer tree downstream of their root.
proc buffer_tree {net} {
    while {1} {
        set driver [catch {driver_of $net} inst]
        if {$driver || ![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [pin_net $inst A]
    }
    set tree {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend tree $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [pin_net $inst Y]
            }
        }
    }
    return $tree
}

proc distance_to_pins {net x y} {
    set nearest -1
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# A tap is the net of a signal's buffer tree with a pin nearest the spare,
# among those with no wiring on M6 or V5 and above, so that a route on M2
# to M5 deletes no held shape.
set tap_records {}
proc choose_tap {label nets x y} {
    global lowest_held_level tap_records dbu
    set best ""
    set candidates {}
    foreach net $nets {
        set level [top_level $net]
        set distance [distance_to_pins $net $x $y]
        lappend candidates [list $distance [format "%s (%s, %.1f um)" [$net getName] \
            [expr {$level >= $lowest_held_level ? "held layers" : "below V5"}] [expr {$distance / double($dbu)}]]]
        if {$level < $lowest_held_level && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "eco3: no net of $label without wiring on M6 or V5 and above: [join [lmap candidate $candidates {lindex $candidate 1}] {, }]"
    }
    set nearest [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 5] {lindex $candidate 1}]
    lappend tap_records [list $label [[lindex $best 0] getName] [llength $nets] $nearest]
    return [lindex $best 0]
}

# SPARE GROUPS
# A group is named by its number; its centre is the mean of its cells.
set group_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_(.+)$} [$inst getName] -> group slot] && $slot ne "tielo"} {
        dict lappend group_cells $group $inst
    }
}

proc group_centre {group} {
    set xs 0
    set ys 0
    set cells [dict get $::group_cells $group]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
    }
    return [list [expr {$xs / [llength $cells]}] [expr {$ys / [llength $cells]}]]
}

# The nearest group to a point that still holds every kind asked for, each
# as often as asked, unused.
set taken_spares {}
proc spare_free {inst} {
    if {$inst in $::taken_spares} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc unused_spare {group kind} {
    foreach name [lsort -dictionary [lmap inst [dict get $::group_cells $group] {$inst getName}]] {
        set inst [$::block findInst $name]
        if {[regexp "^spare_g${group}_${kind}_\\d+$" $name] && [spare_free $inst]} {
            return $inst
        }
    }
    return ""
}

proc nearest_group {x y kinds} {
    set best ""
    foreach group [dict keys $::group_cells] {
        set counts [dict create]
        foreach kind $kinds {
            dict incr counts $kind
        }
        set complete 1
        dict for {kind count} $counts {
            set found 0
            foreach inst [dict get $::group_cells $group] {
                if {[regexp "^spare_g${group}_${kind}_\\d+$" [$inst getName]] && [spare_free $inst]} {
                    incr found
                }
            }
            if {$found < $count} {
                set complete 0
            }
        }
        if {!$complete} {
            continue
        }
        lassign [group_centre $group] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $group $distance]
        }
    }
    if {$best eq ""} {
        error "eco3: no group holds $kinds"
    }
    return [lindex $best 0]
}

proc take_spare {group kind} {
    set inst [unused_spare $group $kind]
    if {$inst eq ""} {
        error "eco3: group $group has no unused $kind"
    }
    lappend ::taken_spares $inst
    return $inst
}

# SCAN CHAINS
# Chain, position, instance and clock, as the scan stage writes them.
set chains [dict create]
set channel [open $::env(ECO3_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    # Names keep their escapes, as the database has them.
    if {![regexp {^(\d+)\s+\d+\s+(\S+)\s+(\S+)$} $line -> chain name clock]} {
        error "eco3: cannot read the chain line '$line'"
    }
    dict lappend chains $chain [list $name $clock]
}
close $channel

# A spare flop goes between two flip-flops on its clock leaf that follow each
# other inside a segment of that clock, away from chain ends and from the
# lockup flop, nearest its group.
proc scan_hop {clock leaf x y} {
    set hop ""
    dict for {chain members} $::chains {
        set count [llength $members]
        for {set index 1} {$index < $count - 2} {incr index} {
            set window [lrange $members [expr {$index - 1}] [expr {$index + 2}]]
            if {[llength [lsearch -all -index 1 $window $clock]] != 4} {
                continue
            }
            set from [find_inst [lindex $members $index 0]]
            set to [find_inst [lindex $members [expr {$index + 1}] 0]]
            if {[pin_net $from CLK] ne $leaf || [pin_net $to CLK] ne $leaf} {
                continue
            }
            if {[pin_net $to SI] ne [pin_net $from QN]} {
                error "eco3: chain $chain does not run from [$from getName] to [$to getName] in the database"
            }
            lassign [$from getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$hop eq "" || $distance < [lindex $hop 4]} {
                set hop [list $chain $index $from $to $distance]
            }
        }
    }
    if {$hop eq ""} {
        error "eco3: no scan hop between two $clock flip-flops on [$leaf getName]"
    }
    return $hop
}

# FRAMING FIX IN THE COEFFICIENT INPUT
# The RTL's tlast_missing flop takes a spare flip-flop. Beat accept, the
# last-beat decode and the missing-TLAST term already exist as nets at the
# framing flop's D logic (an OAI21 whose A1 is the last-beat decode, A2 the
# inverted TLAST-and-accept and B the inverted missing-TLAST term); the
# inverted accept is the other input of the OR2 on A2.
set frame_flop [find_inst frame_error]
set frame_logic [expect_master [driver_of [pin_net $frame_flop D]] OAI21x*]
set last_beat [pin_net $frame_logic A1]
set tlast_accept_n [pin_net $frame_logic A2]
set missing_set_n [pin_net $frame_logic B]
set tlast_accept_gate [expect_master [driver_of $tlast_accept_n] OR2x*]
set tlast_n [pin_net $tlast_accept_gate A]
set accept_n [pin_net $tlast_accept_gate B]
expect_master [driver_of $tlast_n] INVx*
expect_master [driver_of $accept_n] NAND2x*
set frame_clock [pin_net $frame_flop CLK]
lassign [$frame_flop getLocation] frame_x frame_y

set coef_group [nearest_group $frame_x $frame_y {sdff inv nand2 aoi21 or2}]
lassign [group_centre $coef_group] coef_x coef_y
set missing_flop [take_spare $coef_group sdff]
set missing_inv [take_spare $coef_group inv]
set hold_gate [take_spare $coef_group nand2]
set next_gate [take_spare $coef_group aoi21]
set counted_gate [take_spare $coef_group or2]

# Local branches of the core reset and of scan_en, and the scan hop: the
# spare goes between two core_clk flip-flops on the framing flop's clock
# leaf that follow each other inside a core segment, away from chain ends
# and from the lockup flop.
set core_reset [choose_tap "core reset" [buffer_tree [pin_net [find_inst u_core_reset_sync.stage2] QN]] $coef_x $coef_y]
set scan_enable [choose_tap scan_en [buffer_tree [$block findNet scan_en]] $coef_x $coef_y]
if {[top_level $frame_clock] >= $lowest_held_level} {
    error "eco3: the clock leaf [$frame_clock getName] has wiring on the held layers (M6 or V5 and above)"
}

lassign [scan_hop core_clk $frame_clock $coef_x $coef_y] hop_chain hop_index hop_from hop_to

# BASE_SIZE ENABLE IN THE AHB REGISTERS
# The clock gate's enable is the inverse of an OA21 whose A1 carries the
# inverted write phase. An OR2 with the inverted lane-0 flop puts
# phase_lanes[0] into the write term.
set base_gate [find_inst u_ahb_regs.u_base_gate.u_icg]
set base_inverter [expect_master [driver_of [pin_net $base_gate ENA]] INVx*]
set base_logic [expect_master [driver_of [pin_net $base_inverter A]] OA21x*]
set write_phase_n [buffer_tree [pin_net [find_inst u_ahb_regs.write_phase] QN]]
if {[pin_net $base_logic A1] ni $write_phase_n} {
    error "eco3: [$base_logic getName]/A1 does not carry the inverted write phase"
}
lassign [$base_logic getLocation] base_x base_y
set ahb_group [nearest_group $base_x $base_y {or2}]
lassign [group_centre $ahb_group] ahb_x ahb_y
set lane_gate [take_spare $ahb_group or2]
set write_tap [choose_tap "inverted write phase" $write_phase_n $ahb_x $ahb_y]
set lane_tap [choose_tap "inverted lane 0" [buffer_tree [pin_net [find_inst {u_ahb_regs.phase_lanes\[0\]}] QN]] $ahb_x $ahb_y]

# COUNTER COPY FIX IN THE STATISTICS CROSSING
# The copy's clock-gate enable is an OAI21 of the inverted synchronized
# request, the acknowledge and the inverted fabric reset. The RTL's
# stale_request flop takes a spare flip-flop whose QN is the inverted flag,
# so its D is the flag's next state, an OAI21 of that QN, capture (a NOR2 of
# the inverted request and the acknowledge) and the inverted fabric reset. A
# NAND2 of the inverted acknowledge and that QN gives acknowledge or
# stale_request, which replaces the acknowledge on the enable's A2.
set copy_gate [find_inst u_stat_cdc.u_copy_gate.u_icg]
set copy_logic [expect_master [driver_of [pin_net $copy_gate ENA]] OAI21x*]
set request_n [pin_net $copy_logic A1]
set acknowledge [pin_net $copy_logic A2]
set copy_reset_n [pin_net $copy_logic B]
if {$request_n ni [buffer_tree [pin_net [find_inst u_stat_cdc.request_sync] QN]]} {
    error "eco3: [$copy_logic getName]/A1 does not carry the inverted synchronized request"
}
set acknowledge_n [buffer_tree [pin_net [find_inst u_stat_cdc.acknowledge] QN]]
if {[pin_net [expect_master [driver_of $acknowledge] INVx*] A] ni $acknowledge_n} {
    error "eco3: [$copy_logic getName]/A2 does not carry the acknowledge"
}
set fabric_clock [pin_net [find_inst u_stat_cdc.acknowledge] CLK]
lassign [$copy_logic getLocation] copy_x copy_y

set stat_group [nearest_group $copy_x $copy_y {sdff nor2 oai21 nand2}]
lassign [group_centre $stat_group] stat_x stat_y
set stale_flop [take_spare $stat_group sdff]
set capture_gate [take_spare $stat_group nor2]
set stale_next_gate [take_spare $stat_group oai21]
set blocked_gate [take_spare $stat_group nand2]
set fabric_reset_n [choose_tap "fabric reset, inverted" [buffer_tree $copy_reset_n] $stat_x $stat_y]
set stat_scan_enable [choose_tap "scan_en at the statistics crossing" [buffer_tree [$block findNet scan_en]] $stat_x $stat_y]
set acknowledge_n_tap [choose_tap "inverted acknowledge" $acknowledge_n $stat_x $stat_y]
if {[top_level $fabric_clock] >= $lowest_held_level} {
    error "eco3: the clock leaf [$fabric_clock getName] has wiring on the held layers (M6 or V5 and above)"
}
lassign [scan_hop fabric_clk $fabric_clock $stat_x $stat_y] stat_hop_chain stat_hop_index stat_hop_from stat_hop_to

# MAPPING
# Spare instance, pin, net and what it implements. A net named eco3_ is new.
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            error "eco3: cannot create net $name"
        }
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

set mapping [list \
    $missing_flop CLK $frame_clock "ungated core_clk leaf of the framing flop" \
    $missing_flop D [new_net eco3_tlast_missing_next] "next state of tlast_missing" \
    $missing_flop SE $scan_enable "scan_en branch" \
    $missing_flop SI [pin_net $hop_from QN] "scan input from [$hop_from getName]" \
    $missing_flop QN [new_net eco3_tlast_missing_n] "tlast_missing, inverted" \
    $missing_inv A [new_net eco3_tlast_missing_n] "" \
    $missing_inv Y [new_net eco3_tlast_missing] "tlast_missing" \
    $hold_gate A $accept_n "beat accept, inverted" \
    $hold_gate B [new_net eco3_tlast_missing] "" \
    $hold_gate Y [new_net eco3_tlast_missing_hold_n] "tlast_missing held while no beat is accepted, inverted" \
    $next_gate A1 $missing_set_n "beat 1,023 accepted without TLAST, inverted" \
    $next_gate A2 [new_net eco3_tlast_missing_hold_n] "" \
    $next_gate B $core_reset "core reset branch" \
    $next_gate Y [new_net eco3_tlast_missing_next] "" \
    $counted_gate A $tlast_accept_n "TLAST accepted, inverted" \
    $counted_gate B [new_net eco3_tlast_missing] "" \
    $counted_gate Y [new_net eco3_tlast_counted_n] "TLAST that counts as a framing error, inverted" \
    $lane_gate A $write_tap "write phase, inverted" \
    $lane_gate B $lane_tap "phase_lanes\[0\], inverted" \
    $lane_gate Y [new_net eco3_base_write_n] "BASE_SIZE write with lane 0, inverted" \
    $stale_flop CLK $fabric_clock "ungated fabric_clk leaf of the acknowledge flop" \
    $stale_flop D [new_net eco3_stale_request_next] "next state of stale_request" \
    $stale_flop SE $stat_scan_enable "scan_en branch" \
    $stale_flop SI [pin_net $stat_hop_from QN] "scan input from [$stat_hop_from getName]" \
    $stale_flop QN [new_net eco3_stale_request_n] "stale_request, inverted" \
    $capture_gate A $request_n "synchronized request, inverted" \
    $capture_gate B $acknowledge "acknowledge" \
    $capture_gate Y [new_net eco3_capture] "capture" \
    $stale_next_gate A1 [new_net eco3_stale_request_n] "" \
    $stale_next_gate A2 [new_net eco3_capture] "" \
    $stale_next_gate B $fabric_reset_n "fabric reset branch, inverted" \
    $stale_next_gate Y [new_net eco3_stale_request_next] "" \
    $blocked_gate A $acknowledge_n_tap "acknowledge, inverted" \
    $blocked_gate B [new_net eco3_stale_request_n] "" \
    $blocked_gate Y [new_net eco3_copy_blocked] "acknowledge or stale_request" \
]

# Existing pins that move to a new net.
set moves [list \
    $frame_logic A2 [new_net eco3_tlast_counted_n] \
    $hop_to SI [new_net eco3_tlast_missing_n] \
    $base_logic A1 [new_net eco3_base_write_n] \
    $copy_logic A2 [new_net eco3_copy_blocked] \
    $stat_hop_to SI [new_net eco3_stale_request_n] \
]

# RECONNECTION
# Used spares leave their tie net. They are dont_touch, like their tie nets,
# which is lifted for the edit and set again after it.
set used_groups [lsort -unique [lmap inst $taken_spares {regsub {^spare_g(\d+)_.*$} [$inst getName] {\1}}]]
set tie_nets [lmap group $used_groups {$block findNet spare_g${group}_tie}]
foreach object [concat $taken_spares $tie_nets] {
    $object setDoNotTouch 0
}
foreach inst $taken_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "VDD" && [[$iterm getNet] getName] ne "VSS"} {
            $iterm disconnect
        }
    }
}
foreach {inst pin net note} $mapping {
    [$inst findITerm $pin] connect $net
}
set moved_from [dict create]
foreach {inst pin net} $moves {
    set iterm [$inst findITerm $pin]
    dict set moved_from [$inst getName]/$pin [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
}
foreach object [concat $taken_spares $tie_nets] {
    $object setDoNotTouch 1
}
checkpoint reconnection

# Every start cell keeps master, place and orientation, and no cell is new.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints $name]} {
        error "eco3: new cell $name"
    }
    incr changed [expr {[dict get $footprints $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}
if {$changed > 0 || [dict size $footprints] != [llength [$block getInsts]]} {
    error "eco3: $changed start cells changed"
}

# TOUCHED NETS
# New nets and nets whose pins changed. Each is routed whole, so none may
# have wiring on M6 or V5 and above.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        lappend touched $name
    }
}
set touched [lsort -dictionary $touched]
set layers_before [dict create]
foreach name $touched {
    set net [$block findNet $name]
    dict set layers_before $name [wire_layers $net]
    if {[top_level $net] >= $lowest_held_level} {
        error "eco3: touched net $name has wiring on the held layers (M6 or V5 and above) ([wire_layers $net])"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
puts "eco3: [llength $touched] touched nets: [join $touched {, }]"
set channel [open $out_dir/touched.txt w]
puts $channel [join $touched \n]
close $channel

# ROUTE
# In a session of its own on the DEF (see the scratch session above), and
# the touched nets' wires are then written into this database code by code.
# A touched net with a rule marker is routed again with the marker's area
# blocked on its layer, at most three times.
set margin [expr {$dbu / 20}]
set marker_boxes {}
set reroutes 0
set route_start [clock seconds]
set marker_log [open $out_dir/markers.txt w]
while {1} {
    set blockages {}
    foreach box $marker_boxes {
        lassign $box layer x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    write_def $out_dir/unrouted.def
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    exec -ignorestderr env ECO3_SCRATCH=1 openroad -no_init -no_splash -threads $::env(THREADS) \
        -log $out_dir/route_$reroutes.log -exit $flow_dir/eco3.tcl >@ stdout 2>@ stderr
    set channel [open $out_dir/routed_wires.txt]
    set routed [read $channel]
    close $channel
    foreach entry [split [string trim $routed] \n] {
        lassign $entry name codes
        codes_to_wire [$block findNet $name] $codes
    }

    write_db $out_dir/check.odb
    exec -ignorestderr env ECO3_CHECK=1 openroad -no_init -no_splash -threads $::env(THREADS) \
        -log $out_dir/check_$reroutes.log -exit $flow_dir/eco3.tcl >@ stdout 2>@ stderr
    file delete $out_dir/check.odb
    set channel [open $out_dir/markers_found.txt]
    set markers [split [string trim [read $channel]] \n]
    close $channel
    foreach marker $markers {
        puts $marker_log "route $reroutes: [join $marker { }]"
    }
    if {[llength $markers] == 0} {
        break
    }
    if {[incr reroutes] > 3} {
        error "eco3: [llength $markers] rule markers on touched nets after three reroutes, see markers.txt"
    }
    foreach marker $markers {
        lappend marker_boxes [lrange $marker 1 5]
    }
}
close $marker_log
set route_seconds [expr {[clock seconds] - $route_start}]
set channel [open $out_dir/route_result.txt]
lassign [read $channel] violations route_memory
close $channel
checkpoint route

# HELD WIRING
# Every net that the patch did not touch keeps its wire code for code.
set moved [changed_wires $block $start_codes $touched]
if {[llength $moved] > 0} {
    error "eco3: [llength $moved] held nets changed their wires: [join [lrange $moved 0 9] {, }]"
}
foreach name $touched {
    if {[top_level [$block findNet $name]] >= $lowest_held_level} {
        error "eco3: touched net $name was routed on the held layers (M6 or V5 and above)"
    }
}

# SCAN CHAINS
# Each spare flop follows its hop's first flop in its chain. The later
# position goes in first, so that both indices hold in one chain.
set insertions [list [list $hop_chain $hop_index [$missing_flop getName] core_clk] \
    [list $stat_hop_chain $stat_hop_index [$stale_flop getName] fabric_clk]]
set channel [open $out_dir/scan_chains.txt w]
puts $channel "# chain position instance clock"
dict for {chain members} $chains {
    foreach insertion [lsort -integer -decreasing -index 1 $insertions] {
        lassign $insertion insert_chain index name clock
        if {$chain == $insert_chain} {
            set members [linsert $members [expr {$index + 1}] [list $name $clock]]
        }
    }
    set position 0
    foreach member $members {
        puts $channel "$chain $position [join $member { }]"
        incr position
    }
}
close $channel

# DATABASE
write_db $out_dir/lse.odb
write_def $out_dir/lse.def
write_verilog $out_dir/lse.v
set checksum [format "netlist %s  def %s" [file_digest $out_dir/lse.v] [file_digest $out_dir/lse.def]]

# MAPPING TABLE
set channel [open $out_dir/mapping.txt w]
puts $channel [format "%-24s %-20s %-4s %-28s %s" instance master pin net function]
foreach {inst pin net note} $mapping {
    puts $channel [format "%-24s %-20s %-4s %-28s %s" [$inst getName] [[$inst getMaster] getName] $pin [$net getName] $note]
}
foreach {inst pin net} $moves {
    puts $channel [format "%-24s %-20s %-4s %-28s %s" [$inst getName] [[$inst getMaster] getName] $pin [$net getName] \
        "moved from [dict get $moved_from [$inst getName]/$pin]"]
}
close $channel

set channel [open $out_dir/taps.txt w]
foreach record $tap_records {
    lassign $record label chosen count candidates
    puts $channel "$label: $chosen, of $count nets, nearest: [join $candidates {, }]"
}
puts $channel "scan hop: chain $hop_chain, [$hop_from getName] to [$hop_to getName], both on [$frame_clock getName]"
puts $channel "scan hop: chain $stat_hop_chain, [$stat_hop_from getName] to [$stat_hop_to getName], both on [$fabric_clock getName]"
close $channel

set channel [open $out_dir/touched_layers.txt w]
puts $channel [format "%-30s %-40s %s" net before after]
foreach name $touched {
    set before_layers [dict get $layers_before $name]
    puts $channel [format "%-30s %-40s %s" $name [expr {$before_layers eq "" ? "new" : [join $before_layers { }]}] \
        [join [wire_layers [$block findNet $name]] { }]]
}
close $channel

# PICTURES
# The layout picture of the final stage, and the placement with the used
# spares drawn larger and the touched nets' wires drawn wider.
set picture [open $out_dir/layout_boxes.txt w]
puts $picture [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $picture [box_line macro [$inst getBBox]]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        puts $picture [box_line tap [$inst getBBox]]
    } elseif {![$master isFiller]} {
        puts $picture [box_line cell [$inst getBBox]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $picture [box_line pin [$bterm getBBox] 0.4]
    }
}
close $picture

set picture [open $out_dir/fix_boxes.txt w]
puts $picture [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $picture [box_line macro [$inst getBBox]]
    } elseif {$inst in $taken_spares} {
        puts $picture [box_line spare [$inst getBBox] 1.0]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        puts $picture [box_line tap [$inst getBBox]]
    } elseif {![$master isFiller]} {
        puts $picture [box_line cell [$inst getBBox]]
    }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $touched {
    set iterator [odb::dbWirePathItr]
    $iterator begin [[$block findNet $name] getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                puts $picture [box_line pin [$shape getBox] 0.2]
            }
        }
    }
}
close $picture

# REPORT
extract_database $out_dir/lse.odb $out_dir/after.spef
set after [dict create func [mode_slack func $out_dir/after.spef] shift [mode_slack shift $out_dir/after.spef]]
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage eco3, worst slack in ps on extracted parasitics, start and after"
puts $summary [format "%-6s %-11s %-5s %-2s %9s %9s" mode clock check "" start after]
foreach mode {func shift} {
    foreach clock {core_clk fabric_clk} {
        foreach {check corner} {setup SS hold FF} {
            puts $summary [format "%-6s %-11s %-5s %-2s %9s %9s" $mode $clock $check $corner \
                {*}[lmap figures [list $before $after] {lindex [dict get $figures $mode $clock $check] 0}]]
        }
    }
}
puts $summary "spares      [llength $taken_spares] used in groups [join $used_groups {, }]: [join [lmap inst $taken_spares {$inst getName}] {, }]"
puts $summary "route       [llength $touched] touched nets, $violations router violations, $reroutes reroutes for rule markers, $route_seconds s, [format %.1f $route_memory] GB; every other net's wire unchanged"
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary "checksum    $checksum"
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
close $summary
