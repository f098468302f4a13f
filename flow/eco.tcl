source [file dirname [info script]]/backend.tcl

set out_dir $::env(ECO_DIR)
file mkdir $out_dir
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
    detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set channel [open $out_dir/route_result.txt w]
    puts $channel "[detailed_route_num_drvs] [peak_memory_gb]"
    close $channel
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

# A load set after the SPEF is only timed right once the SPEF is read again.
proc load_mode {mode spef} {
    set ::free_scan_enable [expr {$mode eq "shift"}]
    read_sdc $::env(SDC_[string toupper $mode])
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc mode_slack {mode spef} {
    load_mode $mode $spef
    set figures {}
    foreach clock {core_clk fabric_clk} {
        dict set figures $clock setup [clock_slack $clock max slow]
        dict set figures $clock hold [clock_slack $clock min fast]
    }
    return $figures
}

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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set footprints [$inst getName] [list [$master getWidth] [$master getHeight]]
}

# REPAIR
# Setup at the slow corner in functional mode, hold at the fast corner in
# both modes, on extracted parasitics for the nets that stay as they are.
# The routed database's guides do not join every pin of each net, and the
# resizer stops on such a net once they are loaded (RSZ-0074 on an 81-pin
# placement buffer net in run r5). A fresh global route replaces them, and
# the nets that the repair changes are timed on its estimates, while the
# SPEF read next stands for every other net. Even the fresh routes miss a
# pin of a few nets, and rebuffering and design-rule repair build trees from
# them (RSZ-0074 again when repair_design was tried on r5), so setup is
# repaired by sizing alone.
remove_fillers
global_route -congestion_report_file $out_dir/congestion_before.rpt
global_route -start_incremental
estimate_parasitics -global_routing
load_mode func $out_dir/before.spef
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
# Routed around the old wires, the repair's nets left about 1,200 spacing
# markers on M1 and M2 after the first iteration and 1,060 most of the way
# through the second, each iteration as long as a fresh route's (run e2).
# Every signal net therefore loses its wires and keeps its guides, the
# routed ones where its pins are unchanged, and the detailed route runs from
# the guides as in the route stage, whose iterations converged on them.
# The repair strips the wires of the nets it changes itself, so the signature
# count above stays at zero; a net of two pins or more without wires is the
# sign of a change. Where no net changed, the wires stay.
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

# DETAILED ROUTE
# A pin whose access point is lost stops the router with DRT-1231, even on
# a net that was not touched. Such a net loses its wires too, and the route
# is run again.
# With nothing to repair, the routed database is passed on as it is.
if {[llength $rerouted] == 0} {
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
foreach mode {func shift} {
    foreach clock {core_clk fabric_clk} {
        foreach {check corner} {setup SS hold FF} {
            puts $summary [format "%-6s %-11s %-5s %s  wns %s ps  tns %s ps  failing %s (before: wns %s, tns %s)" \
                $mode $clock $check $corner {*}[dict get $after $mode $clock $check] \
                {*}[lrange [dict get $before $mode $clock $check] 0 1]]
        }
    }
}
puts $summary "drc         $violations router violations"
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB, [format %.1f $route_memory] GB in the route session"
close $summary
