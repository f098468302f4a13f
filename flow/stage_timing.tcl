source [file dirname [info script]]/backend.tcl

set mode $::env(TIMING_MODE)
set stage_dir $::env(TIMING_DIR)
read_db $stage_dir/lse.odb
read_corner_views

# Shift mode leaves scan_en free, because OpenSTA passes no clock edge
# through an ICG whose SE is held at 1.
set ::clock_tree_built 1
set ::free_scan_enable [expr {$mode eq "shift"}]
source $platform_dir/setRC.tcl

# PARASITICS
if {$::env(TIMING_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/lse.spef
    # Each corner reads the file itself, or the fast corner keeps estimates.
    set source "extracted parasitics"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement parasitics, clock wires on M5"
}

# The port budgets follow the mean clock arrival, so the SDC is read once
# the wires are known. A load set after the SPEF is only timed right once
# the SPEF is read again.
read_sdc $::env(SDC_[string toupper $mode])
if {$::env(TIMING_PARASITICS) eq "extracted"} {
    read_spef -corner slow $stage_dir/lse.spef
    read_spef -corner fast $stage_dir/lse.spef
}

# SLACK PER CLOCK
set report [open $stage_dir/timing_$mode.rpt w]
puts $report "mode $mode, setup at SS and hold at FF, $source"
puts $report [format "%-12s %-6s %10s %12s %10s" clock check wns_ps tns_ps failing]
foreach clock {core_clk fabric_clk} {
    puts $report [format "%-12s %-6s %10s %12s %10s" $clock setup {*}[clock_slack $clock max slow]]
    puts $report [format "%-12s %-6s %10s %12s %10s" $clock hold {*}[clock_slack $clock min fast]]
}

# CORE REGISTER CLOCKS
# Late arrivals are the slow corner's and early ones the fast corner's.
# SRAM clock pins are left out.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set latencies {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
            lappend latencies [get_property $pin $property]
        }
    }
    set latest [tcl::mathfunc::max {*}$latencies]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    puts $report [format "core_clk insertion at %s: %.1f ps latest, %.1f ps mean, %.1f ps earliest, skew %.1f ps" \
        $corner $latest $mean $earliest [expr {$latest - $earliest}]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
