source [file dirname [info script]]/backend.tcl

set out_dir $::env(GROUTE_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]

read_db $::env(CTS_DIR)/lse.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::free_scan_enable 0
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
puts "route: [apply_dont_use $::env(DONT_USE_FILE)] cells set dont_use"

# LAYERS
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the chip grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# Pairs of layer range and capacity adjustment.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router is allowed to finish with overflow, so that the congestion
# report shows where the channel mouths fail. The gate below then stops.
set congestion_file $out_dir/congestion.rpt
file delete $congestion_file
global_route -congestion_iterations 50 -congestion_report_file $congestion_file -allow_congestion -verbose
checkpoint "global route"
guide_checksum $out_dir "global route guides"
set overflow_markers 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    set overflow_markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set global_route_time [expr {[clock seconds] - $start_time}]

estimate_parasitics -global_routing
set before {}
foreach clock {core_clk fabric_clk} {
    dict set before $clock setup [clock_slack $clock max slow]
    dict set before $clock hold [clock_slack $clock min fast]
}

# REPAIR AFTER GLOBAL ROUTE
# The moved and added cells are rerouted incrementally.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
checkpoint "design repair"
repair_both_modes -global_routing
detailed_placement
checkpoint "detailed placement"
# The incremental update can stop on an edge whose usage underflowed
# (GRT-0229, usage 65535, seen in r5). The whole design is then routed
# again from the repaired placement.
if {[catch {global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt} message]} {
    puts "groute: incremental route after repair failed ($message), routing again in full"
    global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion_repair.rpt -allow_congestion
    if {[file exists $out_dir/congestion_repair.rpt]} {
        set channel [open $out_dir/congestion_repair.rpt]
        incr overflow_markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
}
guide_checksum $out_dir "incremental global route guides"

estimate_parasitics -global_routing
set after {}
foreach clock {core_clk fabric_clk} {
    dict set after $clock setup [clock_slack $clock max slow]
    dict set after $clock hold [clock_slack $clock min fast]
}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set checksum [checkpoint groute]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this is a check only.
set antenna_nets [check_antennas]
if {$antenna_nets eq ""} {
    set antenna_nets "not counted"
}

proc write_summary {file before after extra} {
    global block overflow_markers antenna_nets start_time checksum
    lassign [cell_figures $block] cells cell_area slvt
    set summary [open $file w]
    puts $summary "stage groute, functional mode, global-route parasitics"
    foreach clock {core_clk fabric_clk} {
        puts $summary [format "%-11s setup SS  wns %s ps  tns %s ps  failing %s (before repair: wns %s, tns %s)" \
            $clock {*}[dict get $after $clock setup] {*}[lrange [dict get $before $clock setup] 0 1]]
        puts $summary [format "%-11s hold  FF  wns %s ps  tns %s ps  failing %s (before repair: wns %s, tns %s)" \
            $clock {*}[dict get $after $clock hold] {*}[lrange [dict get $before $clock hold] 0 1]]
    }
    puts $summary "overflow    $overflow_markers congested gcells"
    puts $summary "antennas    $antenna_nets nets"
    puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
    puts $summary "checksum    $checksum"
    foreach line $extra {
        puts $summary $line
    }
    puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
    close $summary
}

# GATE BEFORE DETAILED ROUTE
# A long detailed route is only worth running on a sound global route, so
# the stage fails on overflow or on a setup miss beyond ROUTE_STOP_WNS.
set worst_setup [lindex [dict get $after core_clk setup] 0]
if {$overflow_markers > $::env(MAX_OVERFLOW) || ($worst_setup ne "-" && $worst_setup < $::env(ROUTE_STOP_WNS))} {
    write_summary $out_dir/summary.txt $before $after [list "gate        failed, no detailed route"]
    write_db $out_dir/gate_failed.odb
    puts stderr "groute: stopped after global route, see $out_dir/summary.txt"
    exit 1
}
write_summary $out_dir/summary.txt $before $after [list "gate        passed"]
write_db $out_dir/lse.odb
