source [file dirname [info script]]/backend.tcl

set out_dir $::env(CTS_DIR)
file mkdir $out_dir
set start_time [clock seconds]

read_db $::env(PLACE_DIR)/lse.odb
read_corner_views
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set ::free_scan_enable 0
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(THREADS)
puts "cts: [apply_dont_use $::env(DONT_USE_FILE)] cells set dont_use"

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their pins leave the net here and join the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# TRUNK
# core_clk enters at the south-west corner. The trunk runs north along the
# west edge into the central band, then east to the tap at the middle of
# the band, with a buffer every TRUNK_STAGE um of path.
set clock_pin [$block findBTerm core_clk]
set clock_net [$clock_pin getNet]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set core [$block getCoreArea]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $core_centre_y} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
set tap_y [expr {($band_low + $band_high) / 2}]
set leg_x [expr {max($pin_x, [$core xMin] + round(2.0 * $dbu))}]
set leg_y [expr {[$core yMin] + round(1.0 * $dbu)}]
set vertical [expr {$tap_y - $leg_y}]
set length [expr {$vertical + $tap_x - $leg_x}]
set stages [expr {int(ceil($length / ($::env(TRUNK_STAGE) * double($dbu))))}]

proc trunk_point {distance} {
    global leg_x leg_y vertical
    if {$distance <= $vertical} {
        return [list $leg_x [expr {$leg_y + $distance}]]
    }
    return [list [expr {$leg_x + $distance - $vertical}] [expr {$leg_y + $vertical}]]
}

set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set trunk_nets {}
set feed $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_${stage}_core_clk]
    lassign [trunk_point [expr {$length * $stage / $stages}]] x y
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clock_trunk_${stage}_net]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    lappend trunk_nets $feed
}
set tap_net $feed
set tap $buffer
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne [$block findInst clock_trunk_0_core_clk]} {
        $iterm disconnect
        $iterm connect $tap_net
    }
}
set trunk_names {}
foreach net [lrange $trunk_nets 0 end-1] {
    lappend trunk_names [$net getName]
}
puts [format "cts: trunk of %d buffers over %.1f um to (%.1f, %.1f) um" [expr {$stages + 1}] \
    [expr {$length / double($dbu)}] [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]

# Double width and spacing on every layer the trunk can take.
create_ndr -name CLOCK_TRUNK \
    -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr CLOCK_TRUNK -net [$clock_net getName]
foreach name $trunk_names {
    assign_ndr -ndr CLOCK_TRUNK -net $name
}

# TREE BELOW THE TAP
# core_clk is defined on the tap for the builder, so that it builds one
# balanced tree, gated branches included, below the trunk and leaves the
# trunk alone. The SDC puts the clock back on its port afterwards.
create_clock -name core_clk -period 1000 [get_pins [$tap getName]/Y]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -dont_use_dummy_load {*}$::env(CTS_OPTIONS)

# FABRIC CLOCK LATENCY
# In shift mode both pins carry the tester clock and fabric to core paths
# get a hold check. Delay at the fabric root brings its registers to the
# mean core arrival, so that hold repair there stays small.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
set fabric_pin [$block findBTerm fabric_clk]
set fabric_box [$fabric_pin getBBox]
set fabric_location [list [expr {([$fabric_box xMin] + [$fabric_box xMax]) / 2.0 / $dbu}] \
    [expr {[$core yMin] / double($dbu) + 1.0}]]
set core_mean [mean_arrival core_clk]
for {set delays 0} {$delays < 20} {incr delays} {
    set gap [expr {$core_mean - [mean_arrival fabric_clk]}]
    if {$gap < $::env(FABRIC_DELAY_STEP)} {
        break
    }
    insert_buffer -buffer_cell $::env(FABRIC_DELAY_BUFFER) -net fabric_clk \
        -location $fabric_location -buffer_name clock_fabric_delay_$delays
    estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on fabric_clk, core mean %.1f ps, fabric mean %.1f ps" \
    $delays $core_mean [mean_arrival fabric_clk]]

# SRAMS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin. It is fed from
# the nearest buffer of the ungated tree whose output arrives 50 to 120 ps
# ahead of the mean register, which leaves time for the long wire.
set ungated {}
set pending [list $tap_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend ungated $inst
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set sram_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach pin $sram_pins {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach candidate $ungated {
        set arrival [get_property [get_pins [$candidate getName]/Y] arrival_max_rise]
        if {$arrival < $core_mean - 120 || $arrival > $core_mean - 50} {
            continue
        }
        lassign [$candidate getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $candidate
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        puts stderr "cts: no tree buffer in the arrival window for [$macro getName]"
        exit 1
    }
    set feed [[$nearest findITerm Y] getNet]
    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block $sram_buffer clock_sram_$name]
    set macro_box [$macro getBBox]
    set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2
        ? [$macro_box xMin] - round(2.0 * $dbu) - [$sram_buffer getWidth] : [$macro_box xMax] + round(2.0 * $dbu)}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_sram_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
}
puts "cts: [llength $sram_pins] SRAM clock pins on the register tree"
estimate_parasitics -placement

# SKEW TRIM
# The builder balances gated against free branches coarsely. A leaf whose
# registers arrive more than TRIM_WINDOW ps ahead of the median register
# gets delay buffers in front of its driver, one per TRIM_STEP ps.
set trimmed 0
foreach pass {1 2} {
    set arrivals {}
    set leaves {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        dict lappend leaves $driver $arrival
        lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    dict for {driver leaf_arrivals} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
        if {$mean > $median - $::env(TRIM_WINDOW)} {
            continue
        }
        set inst [sta::sta_to_db_inst $driver]
        set clock_input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lassign [$inst getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set count [expr {max(1, round(($median - $mean) / $::env(TRIM_STEP)))}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $::env(TRIM_BUFFER) -location $location -buffer_name clock_trim_$trimmed \
                -load_pins [get_pins -of_objects $driver -filter "lib_pin_name==$clock_input"]
            incr trimmed
        }
    }
    estimate_parasitics -placement
}
puts "cts: $trimmed trim buffers, median register arrival $median ps before the last pass"

detailed_placement
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_cts

# TIMING REPAIR
repair_both_modes -placement

detailed_placement
optimize_mirroring
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORT
estimate_parasitics -placement
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage cts, functional mode, placement parasitics, clock wires on M5"
foreach clock {core_clk fabric_clk} {
    puts $summary [format "%-11s setup SS  wns %s ps  tns %s ps  failing %s" $clock {*}[clock_slack $clock max slow]]
    puts $summary [format "%-11s hold  FF  wns %s ps  tns %s ps  failing %s" $clock {*}[clock_slack $clock min fast]]
}
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary "run time    [expr {[clock seconds] - $start_time}] s"
close $summary

write_db $out_dir/lse.odb
