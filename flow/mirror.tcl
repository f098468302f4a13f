source [file dirname [info script]]/common.tcl

set out_dir $::env(MIRROR_DIR)
read_db $out_dir/unmirrored.odb

# MIRRORING
# optimize_mirroring picks its flips in the order of the objects in memory,
# which the multi-threaded steps earlier in a stage leave different from
# one build to the next (run d1: 6 flips apart between two builds of one
# commit). Run on the checkpoint as read from disk, it repeats exactly.
optimize_mirroring
check_placement -verbose

set checksum [design_checksum $out_dir $::env(MIRROR_STAGE)]
set report [open $::env(MIRROR_REPORT) a]
puts $report [format "%-*s %s" $::env(MIRROR_REPORT_WIDTH) checksum $checksum]
close $report
write_db $out_dir/lse.odb
if {$::env(MIRROR_STAGE) eq "place"} {
    write_def $out_dir/lse.def
}
file delete $out_dir/unmirrored.odb
