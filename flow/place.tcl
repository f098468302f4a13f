source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

set out_dir $::env(PLACE_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]

read_db $::env(PDN_DIR)/lse.odb
read_timing_views SS
set block [ord::get_db_block]
# scan_en stays free, so that repair buffers it and sees the shift paths.
set ::free_scan_enable 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(THREADS)

# Every repair command below runs with the cell list's don't-use set.
set channel [open $::env(DONT_USE_FILE)]
set dont_use {}
foreach cell [split [read $channel] \n] {
    if {$cell ne "" && [get_lib_cells -quiet $cell] ne ""} {
        lappend dont_use $cell
    }
}
close $channel
set_dont_use $dont_use

# SCAN SWAP
# Flops take their scan twins before placement, so that global placement
# sees their real size and the scan_en net.
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [swap_to_scan $block $scan_enable] scan_flops synchronizers
puts "scan: [llength $scan_flops] flops swapped, [llength $synchronizers] synchronizer flops kept"

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
design_checksum $out_dir "global placement"

# SCAN STITCH
stitch_chains $block $scan_flops $::env(SCAN_CHAINS) $out_dir/scan_chains.txt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Setup repair holds scan_en low, because its port budget would otherwise show
# every clock-gate enable as a false miss.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
design_checksum $out_dir "setup repair"
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# PICTURE
# One box a line for flow/layout_image.py: kind and corners in um. Pins are
# drawn 0.4 um larger so that they show at full-die scale.
proc box_line {kind box {grow 0.0}} {
    set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
    return [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / $dbu - $grow}] [expr {[$box yMin] / $dbu - $grow}] \
        [expr {[$box xMax] / $dbu + $grow}] [expr {[$box yMax] / $dbu + $grow}]]
}

set picture [open $out_dir/layout_boxes.txt w]
puts $picture [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $picture [box_line macro [$inst getBBox]]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        puts $picture [box_line tap [$inst getBBox]]
    } else {
        puts $picture [box_line cell [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    puts $picture [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $picture [box_line pin [$bterm getBBox] 0.4]
    }
}
close $picture

# REPORT
# Timing per mode is reported by report_timing.tcl in sessions of its own.
estimate_parasitics -placement
set setup_clean [check_setup -verbose -unconstrained_endpoints]

set dbu [$block getDefUnits]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

design_checksum $out_dir "place before mirroring"
set report [open $out_dir/place.rpt w]
puts $report [format "cells          %d, %.1f um2" $cells $cell_area]
puts $report [format "taps           %.1f um2" $tap_area]
puts $report [format "macros         %.1f um2" $macro_area]
puts $report [format "utilization    %.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report "scan flops     [llength $scan_flops] in $::env(SCAN_CHAINS) chains"
puts $report "check_setup    [expr {$setup_clean ? "clean" : "unconstrained endpoints or other issues, see the log"}]"
puts $report "run time       [expr {[clock seconds] - $start_time}] s"
close $report

write_db $out_dir/unmirrored.odb

if {!$setup_clean} {
    puts stderr "place: check_setup found unconstrained endpoints or other setup issues"
    exit 1
}
