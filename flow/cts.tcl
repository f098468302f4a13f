source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/restitch.tcl

set out_dir $::env(CTS_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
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

# Double spacing on every layer the trunk can take. Double width broke the
# rule against M4 widths of an even multiple of the minimum (M4.W.3) and
# left jogs at the core_clk pin that are not plain rectangles on M5.
create_ndr -name CLOCK_TRUNK \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr CLOCK_TRUNK -net [$clock_net getName]
foreach name $trunk_names {
    assign_ndr -ndr CLOCK_TRUNK -net $name
}

# TREE BELOW THE TAP
# core_clk is defined on the tap for the builder, so that it builds one
# tree below the trunk and leaves the trunk alone. The SDC puts the clock
# back on its port afterwards.
# The builder would take each clock gate's subtree as a macro insertion
# delay and pad the whole tree to the slowest gate, which cost 144 ps of
# delay buffers in front of the ungated registers. With
# -no_insertion_delay it builds one tree to the gates and the free
# registers, and the steps below balance it.
create_clock -name core_clk -period 1000 [get_pins [$tap getName]/Y]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(TREE_BUFFERS) \
    -sink_clustering_enable -dont_use_dummy_load -no_insertion_delay {*}$::env(CTS_OPTIONS)
checkpoint "tree builder"

# ROOT BUFFERS
# The builder puts a root buffer next to the driver of every net it builds.
# Below the tap and below each clock gate that is one stage of delay that
# buys nothing, so the driver takes over the root buffer's loads.
proc collapse_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
proc single_root_buffer {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [regexp {^clkbuf_} [[lindex $loads 0] getName]]} {
        return [lindex $loads 0]
    }
    return ""
}
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set roots [list $tap_net $tap]
foreach gate $gates {
    lappend roots [[$gate findITerm GCLK] getNet] $gate
}
set collapsed 0
foreach {net driver} $roots {
    set root [single_root_buffer $net $driver]
    if {$root ne ""} {
        collapse_buffer $root
        incr collapsed
    }
}
puts "cts: $collapsed root buffers taken out"

# CLOCK GATE SIZES
# Every clock gate is in the don't-use set, which keeps repair off them.
# Each one is sized here to the master that clocks its loads earliest.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set gate_masters {}
foreach name {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx8DC_ASAP7_75t_L} {
    lappend gate_masters [$db findMaster $name]
}
set gate_sizes {}
foreach gate $gates {
    set probes {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $gate} {
            continue
        }
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
            lappend probes [get_pins [$load getName]/Y]
        } else {
            lappend probes [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    set best ""
    foreach master $gate_masters {
        $gate swapMaster $master
        set latest 0.0
        foreach probe $probes {
            set latest [expr {max($latest, [get_property $probe arrival_max_rise])}]
        }
        if {$best eq "" || $latest < $best_latest - 0.5} {
            set best $master
            set best_latest $latest
        }
    }
    $gate swapMaster $best
    dict incr gate_sizes [$best getName]
}
puts "cts: clock gates sized to $gate_sizes"

# FABRIC CLOCK LATENCY
# In shift mode both pins carry the tester clock and fabric to core paths
# get a hold check. Delay at the fabric root brings its registers to the
# mean core arrival, so that hold repair there stays small.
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

# LATE GATES
# A gate whose latest register is more than 10 ps behind the median is fed
# from a higher level of the tree, through a buffer of its own placed at
# that level so that the long wire does not load the upper tree. The level
# is the lowest one that takes out the lag.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc gate_registers {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $gate || [$iterm isOutputSignal]} {
                continue
            }
            if {[regexp {^BUF} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
proc lift_late_gates {} {
    global block dbu gates lifted
    set late_window 10.0
    set lift_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    foreach gate $gates {
        set latest 0.0
        foreach pin [gate_registers $gate] {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        if {$latest < $median + $late_window} {
            continue
        }
        set lag [expr {$latest - $median - $late_window / 2}]
        set clock_iterm [$gate findITerm CLK]
        set clock_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        lassign [$gate getLocation] gate_x gate_y

        # The gain allows for the new buffer and its wire to the gate.
        set driver [clock_driver [$clock_iterm getNet]]
        set feed ""
        while {$driver ne "" && [regexp {^clkbuf_} [$driver getName]]} {
            set upper [[$driver findITerm A] getNet]
            set source [clock_driver $upper]
            if {$source eq ""} {
                break
            }
            lassign [$source getLocation] x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            if {$distance > 200} {
                break
            }
            set source_arrival [get_property [get_pins -of_objects [get_cells [$source getName]] \
                -filter "direction==output"] arrival_max_rise]
            set gain [expr {$clock_arrival - $source_arrival - 24.0 - 0.08 * $distance - 0.0017 * $distance * $distance}]
            if {$gain > 0} {
                set feed $upper
                set feed_x $x
                set feed_y $y
            }
            if {$gain >= $lag} {
                break
            }
            set driver $source
        }
        if {$feed eq ""} {
            continue
        }

        set old_net [$clock_iterm getNet]
        set buffer [odb::dbInst_create $block $lift_master clock_lift_${lifted}_core_clk]
        $buffer setLocation $feed_x $feed_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set net [odb::dbNet_create $block clock_lift_${lifted}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $clock_iterm disconnect
        $clock_iterm connect $net
        incr lifted

        # Tree buffers left without loads go too.
        while {[llength [$old_net getITerms]] == 1} {
            set dead [clock_driver $old_net]
            if {$dead eq "" || ![regexp {^clkbuf_} [$dead getName]]} {
                break
            }
            set above [[$dead findITerm A] getNet]
            odb::dbInst_destroy $dead
            odb::dbNet_destroy $old_net
            set old_net $above
        }
    }
    estimate_parasitics -placement
}
set lifted 0
lift_late_gates
lift_late_gates
puts "cts: $lifted clock gates fed from higher in the tree"

# SKEW TRIM
# A leaf whose latest register is more than TRIM_WINDOW ps ahead of the median
# register gets delay buffers, one per whole TRIM_STEP ps of lead. They go
# in front of the leaf driver when it clocks only these registers, and on
# the registers' own pins otherwise, so that gates and buffers on the same
# net keep their arrival.
set trimmed 0
foreach pass {1 2} {
    set arrivals {}
    set leaves {}
    set leaf_pins {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        dict lappend leaves $driver $arrival
        dict lappend leaf_pins $driver $pin
        lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    dict for {driver leaf_arrivals} $leaves {
        set leaf_latest [tcl::mathfunc::max {*}$leaf_arrivals]
        if {$leaf_latest > $median - $::env(TRIM_WINDOW)} {
            continue
        }
        set inst [sta::sta_to_db_inst $driver]
        set clock_input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lassign [$inst getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set count [expr {max(1, int(($median - $leaf_latest) / $::env(TRIM_STEP)))}]
        set targets [get_pins -of_objects $driver -filter "lib_pin_name==$clock_input"]
        set group [dict get $leaf_pins $driver]
        if {[llength [get_pins -of_objects [get_nets -of_objects [lindex $group 0]] -filter "direction==input"]]
            > [llength $group]} {
            set targets $group
        }
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $::env(TRIM_BUFFER) -location $location -buffer_name clock_trim_$trimmed \
                -load_pins $targets
            incr trimmed
        }
    }
    estimate_parasitics -placement
}
puts "cts: $trimmed trim buffers, median register arrival $median ps before the last pass"

detailed_placement
checkpoint "trim legalization"
estimate_parasitics -placement

# Legalization and the trim move some gates late again.
lift_late_gates
detailed_placement
checkpoint "late gates legalization"
estimate_parasitics -placement
puts "cts: $lifted clock gates fed from higher in the tree after the trim"

# CLOCK PIN SLEW
# A leaf whose registers stand far from its driver, such as the beat
# counter's, or a gate at the end of a long lift wire, gets more clock-pin
# slew than the specification allows. Pins over CLOCK_SLEW_TARGET ps move
# to a buffer at their centroid.
proc repair_clock_slew {} {
    global dbu
    set pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
    foreach gate $::gates {
        lappend pins [get_pins [$gate getName]/CLK]
    }
    set groups [dict create]
    foreach pin $pins {
        if {[get_property $pin slew_max_rise] > $::env(CLOCK_SLEW_TARGET)} {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set repaired 0
    set master [[ord::get_db] findMaster $::env(CLOCK_SLEW_BUFFER)]
    dict for {net group} $groups {
        set x 0.0
        set y 0.0
        foreach pin $group {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $group]}]
            set y [expr {$y + $pin_y / [llength $group]}]
        }
        set net [get_nets $net]
        set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
        set feed [sta::sta_to_db_net $net]

        # A lift buffer that feeds one gate from far away moves halfway
        # towards it instead, which keeps the gate's arrival.
        if {[regexp {^clock_lift_} [$driver getName]] && [llength [$feed getITerms]] == 2} {
            lassign [[clock_driver [[$driver findITerm A] getNet]] getLocation] source_x source_y
            $driver setLocation [expr {round(($source_x + $x) / 2)}] [expr {round(($source_y + $y) / 2)}]
            incr repaired [llength $group]
            continue
        }

        # A tree buffer's own input feeds the new buffer, which stands in
        # for it near the far pins. Trim buffers keep their delay.
        if {[regexp {^clkbuf_} [$driver getName]]} {
            set feed [[$driver findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $::block $master clock_slew_$::slew_buffers]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set output [odb::dbNet_create $::block clock_slew_${::slew_buffers}_net]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        foreach pin $group {
            set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
            $iterm disconnect
            $iterm connect $output
        }
        incr ::slew_buffers
        incr repaired [llength $group]
    }
    estimate_parasitics -placement
    return $repaired
}
set slew_buffers 0
puts "cts: [repair_clock_slew] clock pins over $::env(CLOCK_SLEW_TARGET) ps of slew moved to $slew_buffers buffers"
detailed_placement
checkpoint "clock slew legalization"
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_cts

checkpoint "clock tree"

# SCAN RESTITCH
restitch_chains $block $::env(SCAN_CHAINS) $out_dir/scan_chains.txt
checkpoint "scan restitch"

# TIMING REPAIR
repair_both_modes -placement

detailed_placement
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORT
checkpoint "cts before mirroring"
estimate_parasitics -placement
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage cts, functional mode, placement parasitics before mirroring, clock wires on M5"
foreach clock {core_clk fabric_clk} {
    puts $summary [format "%-11s setup SS  wns %s ps  tns %s ps  failing %s" $clock {*}[clock_slack $clock max slow]]
    puts $summary [format "%-11s hold  FF  wns %s ps  tns %s ps  failing %s" $clock {*}[clock_slack $clock min fast]]
}
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary "run time    [expr {[clock seconds] - $start_time}] s"
close $summary

write_db $out_dir/unmirrored.odb
