source [file dirname [info script]]/../flow/common.tcl

set stage_dir $::env(CLOCK_DIR)
read_db $stage_dir/lse.odb
read_timing_views SS
set built [expr {[info exists ::env(CLOCK_BUILT)] && $::env(CLOCK_BUILT) ne ""}]
set ::clock_tree_built $built
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um against 19 on M5, where
# the tree is routed.
set_wire_rc -clock -layer M5

# TRIAL TREE
# A stage database that already has its tree is measured as it is.
if {!$built} {
    # SRAM clock pins leave the net while the tree is built, so that they
    # get no tree of their own.
    set channel [open $::env(DONT_USE_FILE)]
    foreach cell [split [read $channel] \n] {
        if {$cell ne "" && [get_lib_cells -quiet $cell] ne ""} {
            set_dont_use $cell
        }
    }
    close $channel
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            [$inst findITerm clk] disconnect
        }
    }
    clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
        -sink_clustering_enable {*}$::env(CLOCK_TRIAL_OPTIONS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK
# The trunk is taken as the path from core_clk to the buffer of its upper
# tree, above the leaves, that stands nearest the centre of the core.
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set nearest ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {core_clk$} $name] || [regexp {leaf} $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
set trunk_pin [$nearest getName]/A
set trunk_delay [get_property [get_pins $trunk_pin] arrival_max_rise]
lassign [$nearest getLocation] trunk_x trunk_y

# REGISTERS
# SRAM clock pins are reported on their own.
set latencies {}
set sram_latencies {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        lappend sram_latencies [get_property $pin arrival_max_rise]
    } else {
        lappend latencies [get_property $pin arrival_max_rise]
    }
}
set count [llength $latencies]
set latest [tcl::mathfunc::max {*}$latencies]
set earliest [tcl::mathfunc::min {*}$latencies]
set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$latencies]] / $count}]

set report_name [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "clock_trial.rpt"}]
set report [open $stage_dir/$report_name w]
puts $report "core_clk [expr {$built ? "tree" : "trial tree"}] at SS, placement parasitics, clock wires on M5"
puts $report [format "trunk          %.1f ps to %s at (%.1f, %.1f) um" $trunk_delay $trunk_pin \
    [expr {$trunk_x / $dbu}] [expr {$trunk_y / $dbu}]]
puts $report [format "registers      %d" $count]
puts $report [format "insertion      %.1f ps latest, %.1f ps mean, %.1f ps earliest" $latest $mean $earliest]
puts $report [format "skew           %.1f ps" [expr {$latest - $earliest}]]
if {[llength $sram_latencies] > 0} {
    puts $report [format "SRAM clocks    %d, %.1f to %.1f ps" [llength $sram_latencies] \
        [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
}
close $report

report_clock_latency -clock core_clk
report_cts
