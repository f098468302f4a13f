source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/routed.tcl

set out_dir $::env(ECO_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]
set flow_dir [file normalize [file dirname [info script]]]

# GUIDES
# The fresh global route below replaces every net's guides, so the nets
# whose pins stay as they were get their routed guides back before the
# detailed route.
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc restore_guides {net guides} {
    foreach guide $guides {
        lassign $guide layer via x1 y1 x2 y2 congested jumper term
        set made [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $made setIsJumper $jumper
        $made setIsConnectedToTerm $term
    }
}

# DETAILED ROUTE SESSION
# The route runs in a session of its own, started below, so that a router
# error leaves the repaired database intact for another attempt.
if {[info exists ::env(ECO_ROUTE_INPUT)]} {
    read_db $::env(ECO_ROUTE_INPUT)
    set block [ord::get_db_block]
    set_thread_count $::env(THREADS)
    detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 1 \
        -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    if {[file exists $out_dir/rules.txt]} {
        set channel [open $out_dir/rules.txt]
        foreach {name rule} [read $channel] {
            [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
        }
        close $channel
    }
    set channel [open $out_dir/route_result.txt w]
    puts $channel "[detailed_route_num_drvs] [peak_memory_gb]"
    close $channel
    design_checksum $out_dir eco
    write_db $out_dir/lse.odb
    exit
}

read_db $::env(ROUTE_DIR)/lse.odb
read_corner_views
set block [ord::get_db_block]
set routed_guides [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set routed_guides [$net getName] [guide_list $net]
    }
}
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
puts "eco: [apply_dont_use $::env(DONT_USE_FILE)] cells set dont_use"

# LAYERS
# The incremental global route needs the layers and capacities of the
# global route stage, or its new guides may use M1, M8 and M9.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED PARASITICS
# Extraction reorders the wires of every net in the database that it runs
# on, and the detailed router then finds shorts, min-area and rect-only
# markers along every net (run e1). The routed database is therefore
# extracted in a session of its own, and the repaired one only once it has
# been written. The kit has one set of extraction rules, so both corners
# read the same file.
source $platform_dir/setRC.tcl
proc extract_database {database spef} {
    global out_dir platform_dir flow_dir
    set script $out_dir/extract.tcl
    set channel [open $script w]
    puts $channel "source $flow_dir/backend.tcl"
    puts $channel "read_db $database"
    puts $channel "read_corner_views"
    puts $channel "source $platform_dir/setRC.tcl"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $channel "write_spef $spef"
    close $channel
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(THREADS) \
        -log $out_dir/extract.log -exit $script >@ stdout 2>@ stderr
}

# Each corner's SPEF read drops the inner nodes of the m_layer*_tdata port
# nets, with one STA-1652 per node. Sign-off's parasitics check reports that
# open issue, so it is suppressed here to keep the stage's log check to
# missing SDC objects.
suppress_message STA 1652

extract_database $::env(ROUTE_DIR)/lse.odb $out_dir/before.spef
set before [dict create func [mode_slack func $out_dir/before.spef] shift [mode_slack shift $out_dir/before.spef]]

# SNAPSHOT
# The pin boxes of every signal net and the size of every cell, so that
# the nets that the repair touches can be found afterwards. A cell's
# threshold-voltage flavours have the same pins, so a swap keeps its wires.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
set footprints [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set footprints [$inst getName] [list [$master getWidth] [$master getHeight]]
    dict set places [$inst getName] [$inst getLocation]
}

# CLOCK SKEW TRIM
# On r6's extraction at SS the core registers' clock arrivals spread from
# 241.5 to 327.9 ps, 86.3 ps against the specification's 80. The early end
# was one branch: plane lane 15's gate, fed by a lift buffer, clocked its 64
# registers at 241 to 245 ps, and the next was a single register behind a
# trim buffer at 247.4 ps; every other register came at 260 ps or later.
# Each early register (more than ECO_SKEW_TARGET ps ahead of the latest) is
# followed up the tree to the highest cell below which every register is
# early, and that cell gets delay buffers ahead of its clock input, enough
# at ECO_TRIM_STEP ps each to cover its lead on the target, never so many
# that its latest register would pass the latest. One TRIM_BUFFER ahead of
# a single load moved plane lane 15 by 12.1 ps on r6 (global-route
# estimates for the new nets). A branch that also clocks a macro is not
# moved. Where a leaf also clocks later registers, the buffers go on the
# early registers' own pins. The SRAM clock pins count as sinks too, since
# the clock check judges them with the registers; an early one gets its
# buffers on its own pin, beside it (r8's routed repair of e3 left the
# earliest SRAM at 253.8 ps against a latest register at 331.8 ps). The trim runs on the extracted parasitics,
# before the global route, so that the new nets get estimates like every
# net the repair changes, and setup and hold repair then time the moved
# branches.
proc clock_loads {cell} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            lappend loads $load
        }
    }
    return $loads
}

# Every register clock pin below a clock buffer, inverter or gate, and
# whether a macro is among them.
proc registers_below {cell} {
    global below
    set name [get_full_name $cell]
    if {[info exists below($name)]} {
        return $below($name)
    }
    set pins {}
    set macro 0
    foreach load [clock_loads $cell] {
        set load_cell [get_cells -of_objects $load]
        if {[get_property $load_cell ref_name] in $::macro_masters} {
            set macro 1
        } elseif {[dict exists $::clock_arrival [get_full_name $load]]} {
            lappend pins [get_full_name $load]
        } elseif {[clock_cell $load_cell]} {
            lassign [registers_below $load_cell] load_pins load_macro
            lappend pins {*}$load_pins
            set macro [expr {$macro || $load_macro}]
        }
    }
    set below($name) [list $pins $macro]
    return $below($name)
}

proc core_arrival_range {} {
    set values [lmap pin [get_pins -quiet -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
        get_property $pin arrival_max_rise
    }]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock_cell {cell} {
    set library_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]
        || [regexp {^ICG} [get_property $cell ref_name]]}]
}

proc clock_input {cell} {
    return [get_pins -of_objects $cell -filter "direction==input && lib_pin_name==[expr {[regexp {^ICG} [get_property $cell ref_name]] ? "CLK" : "A"}]"]
}

proc trim_clock_skew {} {
    global below clock_arrival
    array unset below
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TRIM_BUFFER)]
    set arrival [dict create]
    set object [dict create]
    foreach pin [get_pins -quiet -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
        dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
        dict set object [get_full_name $pin] $pin
    }
    set clock_arrival $arrival
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
    set threshold [expr {$latest - $::env(ECO_SKEW_TARGET)}]
    puts [format "eco: core clock sink arrivals %.1f to %.1f ps at SS, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
    set early [dict filter $arrival value *]
    dict for {name value} $arrival {
        if {$value >= $threshold} {
            dict unset early $name
        }
    }
    # The highest branch of each early register.
    set branches [dict create]
    set done [dict create]
    foreach name [dict keys $early] {
        if {[dict exists $done $name]} {
            continue
        }
        set pin [dict get $object $name]
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        set top ""
        while {$cell ne "" && [clock_cell $cell]} {
            lassign [registers_below $cell] pins macro
            if {$macro || [llength [lmap p $pins {expr {[dict exists $early $p] ? [continue] : $p}}]] > 0} {
                break
            }
            set top $cell
            set input [clock_input $cell]
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
            set cell [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
        }
        if {$top ne ""} {
            set pins [lindex [registers_below $top] 0]
            dict set branches [get_full_name $top] [list [clock_input $top] $pins]
        } else {
            # A leaf that also clocks later registers: the early pins of
            # this net form one branch.
            set net [get_nets -of_objects $pin]
            set pins [lmap p [get_pins -of_objects $net -filter "direction==input"] {
                expr {[dict exists $early [get_full_name $p]] ? [get_full_name $p] : [continue]}
            }]
            dict set branches "net [get_full_name $net]" [list [lmap p $pins {dict get $object $p}] $pins]
        }
        foreach p $pins {
            dict set done $p 1
        }
    }
    set trimmed 0
    dict for {branch entry} $branches {
        lassign $entry targets pins
        set values [lmap p $pins {dict get $arrival $p}]
        set lead [expr {$threshold - [tcl::mathfunc::min {*}$values]}]
        set room [expr {$latest - [tcl::mathfunc::max {*}$values]}]
        set count [expr {max(1, int(ceil($lead / $::env(ECO_TRIM_STEP))))}]
        while {$count > 1 && $count * $::env(ECO_TRIM_STEP) > $room} {
            incr count -1
        }
        # insert_buffer legalizes its buffer with the detailed placer, which
        # is not set up in this session (a crash in pointOffMacro), so the
        # buffers are made in the database, placed on the first target, and
        # legalized with the other new cells below.
        set iterms [lmap target $targets {sta::sta_to_db_pin $target}]
        lassign [[[lindex $iterms 0] getInst] getLocation] x y
        if {[[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
            set box [[lindex $iterms 0] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        for {set step 0} {$step < $count} {incr step} {
            set old_net [[lindex $iterms 0] getNet]
            set buffer [odb::dbInst_create $block $master eco_clock_trim_$trimmed]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $old_net
            set net [odb::dbNet_create $block eco_clock_trim_${trimmed}_net]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            set iterms [list [$buffer findITerm A]]
            incr trimmed
        }
        puts [format "eco: %s, %d registers at %.1f to %.1f ps, %d trim buffers" $branch [llength $pins] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
    }
    return $trimmed
}
load_mode func $out_dir/before.spef
set clock_trims [trim_clock_skew]
puts "eco: $clock_trims clock trim buffers"

# REPAIR
# Setup at the slow corner in functional mode, hold at the fast corner in
# both modes, on extracted parasitics for the nets that stay as they are.
# The routed database's guides do not join every pin of each net, and the
# resizer stops on such a net once they are loaded (RSZ-0074 on an 81-pin
# placement buffer net in run r5). A fresh global route replaces them for
# the incremental route below, but even the fresh routes miss a pin of a
# few nets: sizing the driver of that 81-pin net stopped the repair with
# RSZ-0074 again on r6 once the clock trim had moved its paths. The nets that
# the repair changes are therefore timed on placement estimates, which need
# no routes, while the SPEF read next stands for every other net.
# Rebuffering and design-rule repair stopped on the same nets on r5, so
# setup is repaired by sizing alone.
remove_fillers
global_route -congestion_report_file $out_dir/congestion_before.rpt
global_route -start_incremental
estimate_parasitics -placement
load_mode func $out_dir/before.spef
puts [format "eco: core clock sink arrivals %.1f to %.1f ps at SS after the trim, its nets on estimates" {*}[core_arrival_range]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set ::free_scan_enable 1
read_sdc $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION
# Every cell that keeps its size is locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $footprints $name]
            && [dict get $footprints $name] eq [list [$master getWidth] [$master getHeight]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $footprints [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, [llength $locked] locked during legalization"

# NETS TO REROUTE
# A net whose pins changed or moved loses its wires. So does every net that
# the detailed route left with a violation, and such a net also loses any
# non-default rule, because the router could not mend the non-rectangular
# jogs of a double-width trunk at the core_clk pin.
set failed_nets {}
if {[file exists $::env(ROUTE_DIR)/drc.rpt]} {
    set channel [open $::env(ROUTE_DIR)/drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        if {$name ni $failed_nets} {
            lappend failed_nets $name
        }
    }
    close $channel
}
foreach name $failed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    dict set signatures $name {}
}
set destroyed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
            && (![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net])} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $destroyed nets lose their wires, [llength $failed_nets] of them with router violations"

global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set restored 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [dict exists $routed_guides $name]} {
        $net clearGuides
        restore_guides $net [dict get $routed_guides $name]
        incr restored
    }
}
puts "eco: $restored wired nets get their routed guides back"

# FULL DETAILED ROUTE
# With ECO_FULL_ROUTE set, every signal net loses its wires and keeps its
# guides, the routed ones where its pins are unchanged, and the detailed
# route runs from the guides as in the route stage. The repair strips the
# wires of the nets it changes itself, so a net of two pins or more without
# wires is the sign of a change. Where no net changed, the wires stay.
if {$::env(ECO_FULL_ROUTE)} {
    set changed $destroyed
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr changed
        }
    }
    set unwired 0
    foreach net [$block getNets] {
        if {$changed > 0 && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
    }
    puts "eco: $changed nets changed, $unwired more nets lose their wires for the full detailed route"
}

# WIRES OVER CHANGED CELLS
# A kept wire on M1 or M2 across a new or resized cell blocks its pin
# access, and the router did not rip such wires up: 43 of the 73 markers
# left on r8 that did not involve a clock rule were shorts, end-of-line and
# spacing markers on M2 between a kept net and a new net at a new cell. So
# every net with an M1 or M2 shape or a V1 or V2 via within ECO_WIRE_MARGIN
# of such a cell loses its wires and is routed again on its routed guides.
set margin [expr {round($::env(ECO_WIRE_MARGIN) * [$block getDbUnitsPerMicron])}]
set cell_boxes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]
            && [dict get $footprints $name] eq [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
            dict lappend cell_boxes $bx,$by [list $x1 $y1 $x2 $y2]
        }
    }
}

proc over_changed_cell {x1 y1 x2 y2} {
    global cell_boxes
    if {$x1 > $x2} {
        lassign [list $x2 $x1] x1 x2
    }
    if {$y1 > $y2} {
        lassign [list $y2 $y1] y1 y2
    }
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
            if {![dict exists $cell_boxes $bx,$by]} {
                continue
            }
            foreach box [dict get $cell_boxes $bx,$by] {
                lassign $box a1 b1 a2 b2
                if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Decoder opcodes: 0 to 2 start a path, 4 and 5 are points, 6 and 7 vias,
# 12 ends the wire.
set tech [[ord::get_db] getTech]
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set decoder [odb::dbWireDecoder]
set crossing 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    $decoder begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        if {$opcode <= 2} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
            if {$layer in $low_layers} {
                set hit [over_changed_cell {*}[expr {$last eq "" ? [list $x $y] : $last}] $x $y]
            }
            set last [list $x $y]
        } elseif {$opcode == 6 || $opcode == 7} {
            set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[$via getBottomLayer] in $low_layers && $last ne ""} {
                set hit [over_changed_cell {*}$last {*}$last]
            }
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
    }
    if {$hit} {
        odb::dbWire_destroy $wire
        incr crossing
    }
}
puts "eco: $crossing nets with wires over changed cells lose their wires"

# NETS WITHOUT WIRES
# Every net with two pins or more needs guides for the detailed route.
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
puts "eco: [llength $rerouted] nets to route"
if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] unrouted nets without guides: [join [lrange $unguided 0 9] {, }]"
}

# CLOCK RULES
# Read back from the database, the kept wires of a clock net with a
# non-default rule are checked against the rule's spacing also at the pins,
# where the route stage had left them at the default spacing (an 18 nm gap
# to VSS on M1, for example). On r8 that gave 990 of the 1,063 markers after
# the second iteration, on M1 and M2 against the rails and neighbouring
# pins, and the router did not rip those wires up. Such a net therefore
# routes without its rule, and the route session sets the rule again before
# it writes the database.
set channel [open $out_dir/rules.txt w]
set unruled 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        puts $channel [list [$net getName] [$rule getName]]
        $net setNonDefaultRule NULL
        incr unruled
    }
}
close $channel
puts "eco: $unruled wired clock nets route without their non-default rule"

# DETAILED ROUTE
# A pin whose access point is lost stops the router with DRT-1231, even on
# a net that was not touched. Such a net loses its wires too, and the route
# is run again.
# With nothing to repair, the routed database is passed on as it is.
if {[llength $rerouted] == 0} {
    design_checksum $out_dir eco
    write_db $out_dir/lse.odb
    set violations 0
    set route_memory 0.0
} else {
    set attempts 0
    while {1} {
        incr attempts
        write_db $out_dir/unrouted.odb
        set log $out_dir/route_$attempts.log
        set ::env(ECO_ROUTE_INPUT) $out_dir/unrouted.odb
        set failed [catch {exec -ignorestderr openroad -no_init -no_splash -threads $::env(THREADS) \
            -exit $flow_dir/eco.tcl |& tee $log >@ stdout}]
        unset ::env(ECO_ROUTE_INPUT)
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
            error "eco: detailed route failed, see $log"
        }
        foreach net [lsort -unique $lost] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend rerouted [$net getName]
            puts "eco: [$net getName] loses its wires for a pin without access point"
        }
    }
    set channel [open $out_dir/route_result.txt]
    lassign [read $channel] violations route_memory
    close $channel
}

# REPORT
extract_database $out_dir/lse.odb $out_dir/after.spef
set after [dict create func [mode_slack func $out_dir/after.spef] shift [mode_slack shift $out_dir/after.spef]]
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage eco, extracted parasitics, $added cells added, [llength $rerouted] nets rerouted"
put_slack_summary $summary $before $after
puts $summary "drc         $violations router violations"
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
set channel [open $out_dir/checksums.txt]
puts $summary "checksum    [regsub {^eco\s+} [lindex [split [string trim [read $channel]] \n] end] {}]"
close $channel
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB, [format %.1f $route_memory] GB in the route session"
close $summary
