source [file dirname [info script]]/backend.tcl

set out_dir $::env(ECO_DIR)
file mkdir $out_dir
set start_time [clock seconds]

read_db $::env(ROUTE_DIR)/lse.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
puts "eco: [apply_dont_use $::env(DONT_USE_FILE)] cells set dont_use"

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same
# file.
proc extract_both_corners {file} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file
}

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

source $platform_dir/setRC.tcl
extract_both_corners $out_dir/before.spef
set before [dict create func [mode_slack func $out_dir/before.spef] shift [mode_slack shift $out_dir/before.spef]]

# NET SNAPSHOT
# Each signal net's pins and the places of their cells, so that the nets
# that repair touches can be found afterwards and rerouted.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

# REPAIR
# Setup at the slow corner in functional mode, hold at the fast corner in
# both modes, on extracted parasitics for the nets that stay as they are.
remove_fillers
global_route -start_incremental
load_mode func $out_dir/before.spef
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set ::free_scan_enable 1
read_sdc $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# REROUTE
# A net whose pins or cells changed loses its wires, and the incremental
# global route gives it new guides for the detailed router. So does every
# net that the detailed route left with a violation, and such a net also
# loses any non-default rule, because the router could not mend the
# non-rectangular jogs of a double-width trunk at the core_clk pin.
set failed_nets {}
if {[file exists $::env(ROUTE_DIR)/drc.rpt]} {
    set channel [open $::env(ROUTE_DIR)/drc.rpt]
    foreach line [split [read $channel] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {[lsearch -exact $failed_nets $name] < 0} {
                lappend failed_nets $name
            }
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
puts "eco: [llength $failed_nets] nets with router violations routed again"
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]

# REPORT
extract_both_corners $out_dir/after.spef
set after [dict create func [mode_slack func $out_dir/after.spef] shift [mode_slack shift $out_dir/after.spef]]
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage eco, extracted parasitics, $touched nets rerouted"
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
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
close $summary

write_db $out_dir/lse.odb
