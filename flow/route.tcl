source [file dirname [info script]]/backend.tcl

set out_dir $::env(ROUTE_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]

read_db $::env(GROUTE_DIR)/lse.odb
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The guides of the global route are kept in the database. A report of the
# violations is written every five iterations, so that a run which does not
# converge can be judged while it runs.
detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
check_antennas

set checksum [design_checksum $out_dir route]
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage route"
puts $summary "drc         $violations router violations"
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary "checksum    $checksum"
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
close $summary

write_db $out_dir/lse.odb
