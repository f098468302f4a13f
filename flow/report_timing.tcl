source [file dirname [info script]]/common.tcl

set mode $::env(TIMING_MODE)
set stage_dir $::env(TIMING_DIR)
read_db $stage_dir/lse.odb
read_timing_views SS

# Shift mode holds scan_en at 1, which OpenSTA reads as a closed clock gate,
# so the pin stays free there and the gated flops are timed. Functional mode
# keeps its case analysis, as sign-off does.
set ::free_scan_enable [expr {$mode eq "shift"}]
read_sdc $::env(SDC_[string toupper $mode])
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# SETUP PER CLOCK
set report [open $stage_dir/timing_$mode.rpt w]
puts $report "mode $mode, corner SS, placement parasitics"
puts $report [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [lmap object [all_clocks] {get_name $object}] {
    sta::redirect_string_begin
    report_checks -path_delay max -path_group $clock -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
    set text [sta::redirect_string_end]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    puts $report [format "%-12s %10s %12.1f %10d" $clock $worst $total $failing]
}
close $report

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
