source [file dirname [info script]]/backend.tcl

set out_dir $::env(FINAL_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]

read_db $::env(FINAL_FROM)/lse.odb
set block [ord::get_db_block]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/lse.odb
write_def $out_dir/lse.def
write_verilog $out_dir/lse.v
set checksum [format "netlist %s  def %s" [file_digest $out_dir/lse.v] [file_digest $out_dir/lse.def]]

# PICTURE
# Same box format as the placement picture. Fill is left out.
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

# SUMMARY
set dbu [$block getDefUnits]
set fill 0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isFiller]} {
        incr fill
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
    }
}
lassign [cell_figures $block] cells cell_area slvt
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $out_dir/summary.txt w]
puts $summary "stage final, timing in timing_func.rpt and timing_shift.rpt (extracted parasitics)"
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization %.2f %% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary "fill        $fill cells"
puts $summary "checksum    $checksum"
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
close $summary
