source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

set out_dir $::env(FLOORPLAN_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt

read_physical_views
read_timing_views SS
read_verilog $::env(NETLIST)
link_design lse

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# FIND THE MACROS
# Plane macros are told apart from the count macro by their instance path,
# and ordered by the last number in it.
set plane_at [dict create]
set count_macros {}
set size_macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {[regexp -nocase $::env(PLANE_PATTERN) $name] && [regexp {(\d+)\D*$} $name -> index]} {
                dict set plane_at [scan $index %d] $inst
            } else {
                lappend count_macros $inst
            }
        }
        fakeram7_64x256 {
            lappend size_macros $inst
        }
    }
}
set plane_indices {}
for {set plane 0} {$plane < 16} {incr plane} {
    lappend plane_indices $plane
}
if {[lsort -integer [dict keys $plane_at]] ne $plane_indices
    || [llength $count_macros] != 1 || [llength $size_macros] != 1} {
    puts stderr "floorplan: expected plane macros 0 to 15, one count macro and one size table;\
        found planes {[lsort -integer [dict keys $plane_at]]}, [llength $count_macros] count, [llength $size_macros] size"
    exit 1
}
set count_macro [lindex $count_macros 0]
set size_macro [lindex $size_macros 0]

# MEASURE THE NETLIST
# The scan swap is known exactly here: every flop outside the synchronizers
# grows to its SDFH twin.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set synchronizers [synchronizer_flops $block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix] && $inst ni $synchronizers} {
        set twin [$db findMaster SDFH$suffix]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}

# OUTLINE
# The core is 3:2 with the long side east-west. Its height is a whole number
# of row pairs, so the width is a whole number of sites as well.
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
    set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
    set outline_source "fixed by CORE_WIDTH and CORE_HEIGHT"
} else {
    set planned_cells [expr {($cell_area + $scan_area) * $::env(CELL_GROWTH)}]
    # Taps are counted as two end caps and one tap every two tap distances
    # in each row, which the macros' cut rows only lower.
    set core_height 100.0
    foreach iteration {1 2 3} {
        set rows [expr {$core_height / $row_height}]
        set taps [expr {$rows * (2 + 1.5 * $core_height / (2.0 * $::env(TAP_DISTANCE)))}]
        set core_area [expr {($planned_cells + $taps * $tap_area + $macro_area) / $utilization}]
        set core_height [expr {ceil(sqrt($core_area / 1.5) / (2 * $row_height)) * 2 * $row_height}]
    }
    set core_width [expr {1.5 * $core_height}]
    set outline_source [format "derived from %.1f um2 of cells, %.1f um2 for scan, grown by %s" \
        $cell_area $scan_area $::env(CELL_GROWTH)]
}
set margin $::env(CORE_MARGIN)
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROWS
# Planes 15 to 8 stand west to east along the north edge and planes 7 to 0
# along the south edge. Each pair faces one channel: the west macro is
# mirrored (MY) so that its pins, which are on the left edge, face east.
# Channel and strip widths count standard-cell rows, so the macros of a pair
# stand a channel plus two halos apart.
# Two more sites cover the halo's rounding to the site grid at macro edges
# that are off it, so that the channel rows keep their full width.
set halo $::env(MACRO_HALO)
set channel_sites [expr {int(ceil(($::env(CHANNEL_WIDTH) + 2 * $halo) / $site_width)) + 2}]
set strip_sites [expr {int(ceil(($::env(STRIP_MIN_WIDTH) + $halo) / $site_width)) + 2}]
set span_sites [expr {int(round($core_width / $site_width))}]

proc width_sites {inst} {
    global dbu site_width
    return [expr {int(ceil([[$inst getMaster] getWidth] / double($dbu) / $site_width))}]
}

proc lay_out_row {pairs end_macro reserved_sites} {
    global channel_sites strip_sites span_sites
    set needed 0
    set channels [llength $pairs]
    foreach pair $pairs {
        foreach inst $pair {
            incr needed [width_sites $inst]
        }
    }
    if {$end_macro ne ""} {
        incr needed [width_sites $end_macro]
        incr channels
    }
    incr needed [expr {$channels * $channel_sites}]
    set spare [expr {$span_sites - $reserved_sites - $needed}]
    if {$spare < 0} {
        return {}
    }

    # Spare width under a strip's minimum would leave a sliver row, so it
    # widens the channels instead.
    set channel $channel_sites
    if {$spare >= $strip_sites} {
        set x [expr {$span_sites - $needed}]
    } else {
        incr channel [expr {$spare / $channels}]
        set x [expr {$span_sites - $needed - ($spare / $channels) * $channels}]
    }
    set placed {}
    foreach pair $pairs {
        lassign $pair west east
        lappend placed [list $west $x MY]
        incr x [expr {[width_sites $west] + $channel}]
        lappend placed [list $east $x R0]
        incr x [width_sites $east]
    }
    if {$end_macro ne ""} {
        incr x $channel
        lappend placed [list $end_macro $x R0]
    }
    return $placed
}

set north_pairs {}
set south_pairs {}
foreach {west east} {15 14 13 12 11 10 9 8} {
    lappend north_pairs [list [dict get $plane_at $west] [dict get $plane_at $east]]
}
foreach {west east} {7 6 5 4 3 2 1 0} {
    lappend south_pairs [list [dict get $plane_at $west] [dict get $plane_at $east]]
}

# The south-west corner is kept for the AHB slave and the clock entry, so
# the south row must leave at least one strip there.
set north_row [lay_out_row $north_pairs $size_macro 0]
set south_row [lay_out_row $south_pairs $count_macro $strip_sites]
set hanging_macros {}
if {$north_row eq {}} {
    set north_row [lay_out_row $north_pairs "" 0]
    lappend hanging_macros $size_macro
}
if {$south_row eq {}} {
    set south_row [lay_out_row $south_pairs "" $strip_sites]
    lappend hanging_macros $count_macro
}
if {$north_row eq {} || $south_row eq {}} {
    puts stderr "floorplan: a core of $core_width um holds no row of four plane pairs"
    exit 1
}

# The macro pins are on M4 at whole track pitches from the macro origin, so
# the origin goes on a track pitch too, inside the core.
set pin_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]

proc place_row {row edge} {
    global core_llx core_lly core_ury site_width dbu pin_pitch
    foreach item $row {
        lassign $item inst x orient
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set x [expr {$core_llx + $x * $site_width}]
        if {$edge eq "north"} {
            set y [expr {floor(($core_ury - $height) / $pin_pitch) * $pin_pitch}]
        } else {
            set y [expr {ceil($core_lly / $pin_pitch) * $pin_pitch}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }
}
place_row $north_row north
place_row $south_row south

set row_macros [lmap item [concat $north_row $south_row] {lindex $item 0}]
foreach inst $row_macros {
    set box [$inst getBBox]
    if {[$box yMax] > round($core_ury * $dbu) || [$box yMin] < round($core_lly * $dbu)} {
        puts stderr "floorplan: [$inst getName] crosses the core edge"
        exit 1
    }
}

# HANGING MACROS
# When a row is too long for the core, its end macro leaves the row and
# hangs from it, centred under a back-to-back junction between two pairs, so
# that it closes no channel. The size table takes the north row's eastern
# junction and the count macro the south row's, or the middle one when both
# hang, to keep them apart. Pins face west as in the row.
set south_top [tcl::mathfunc::max {*}[lmap item $south_row {[[lindex $item 0] getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap item $north_row {[[lindex $item 0] getBBox] yMin}]]
set hanging_bottom $south_top
set hanging_top $north_bottom
foreach inst $hanging_macros {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$inst eq $size_macro} {
        set junction [lindex $north_row 6 1]
        set y [expr {floor(($north_bottom / double($dbu) - $height) / $pin_pitch) * $pin_pitch}]
        set hanging_top [expr {round($y * $dbu)}]
    } else {
        set junction [lindex $south_row [expr {[llength $hanging_macros] == 2 ? 4 : 6}] 1]
        set y [expr {ceil($south_top / double($dbu) / $pin_pitch) * $pin_pitch}]
        set hanging_bottom [expr {round(($y + $height) * $dbu)}]
    }
    set x [expr {$core_llx + $junction * $site_width - floor($width / 2.0 / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
foreach {low high} [list $south_top $hanging_top $hanging_bottom $north_bottom] {
    if {($high - $low) / double($dbu) < $::env(STRIP_MIN_WIDTH) + 2 * $halo} {
        puts stderr "floorplan: the band between the macro rows is too low for the hanging macros"
        exit 1
    }
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width $::env(STRIP_MIN_WIDTH)

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the open end of each channel,
# where every pin of the pair leaves for the band.
set depth $::env(MOUTH_DEPTH)
foreach row [list $north_row $south_row] edge {north south} {
    set boxes {}
    foreach item $row {
        lappend boxes [[lindex $item 0] getBBox]
    }
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        if {[$east xMin] - [$west xMax] < $::env(CHANNEL_WIDTH) * $dbu} {
            continue
        }
        if {$edge eq "north"} {
            set y1 [$west yMin]
            set y2 [expr {$y1 + round($depth * $dbu)}]
        } else {
            set y2 [$west yMax]
            set y1 [expr {$y2 - round($depth * $dbu)}]
        }
        set blockage [odb::dbBlockage_create $block [$west xMax] $y1 [$east xMin] $y2]
        $blockage setSoft
    }
}

# PINS
# The order and layer of every edge's pins come from the pin file, which
# the chip floorplan shares.
source [file dirname [info script]]/../constraints/lse_pins.tcl

proc expand_pins {names} {
    global block
    set pins {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp [format {^%s(\\?\[(\d+)\\?\])?$} $name] [$bterm getName] -> - bit]} {
                lappend bits [list [expr {$bit eq "" ? -1 : $bit}] [$bterm getName]]
            }
        }
        if {$bits eq {}} {
            puts stderr "floorplan: no port matches $name"
            exit 1
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend pins [lindex $bit 1]
        }
    }
    return $pins
}

set placed_pins {}
foreach edge {west east south} {
    set pins($edge) [expand_pins $pin_order($edge)]
    set placed_pins [concat $placed_pins $pins($edge)]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
        puts stderr "floorplan: port [$bterm getName] is on no edge"
        exit 1
    }
}

# West and east pins are spread over the band between the macro rows, at up
# to four tracks apart. South pins start at the south-west corner, with
# core_clk first and a gap of one micron after it.
proc place_edge {pins layer edge first last} {
    global die_width die_height
    set track 0.048
    set count [llength $pins]
    set pitch_tracks [expr {min(4, int(($last - $first) / ($count * $track)))}]
    if {$pitch_tracks < 2} {
        set pitch_tracks 2
    }
    set pitch [expr {$pitch_tracks * $track}]
    set start [expr {($first + $last - ($count - 1) * $pitch) / 2.0}]
    if {$edge eq "south"} {
        set start $first
    }
    set start [expr {0.012 + round(($start - 0.012) / $track) * $track}]
    set position $start
    foreach pin $pins {
        switch $edge {
            west  { place_pin -pin_name $pin -layer $layer -location [list 0 $position] -pin_size {0.240 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $pin -layer $layer -location [list $die_width $position] -pin_size {0.240 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer $layer -location [list $position 0] -pin_size {0.024 0.240} -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
        if {$pin eq "core_clk"} {
            set position [expr {$position + 1.0}]
        }
    }
}

set band_bottom [expr {$south_top / double($dbu) + 2.0}]
set band_top [expr {$north_bottom / double($dbu) - 2.0}]
place_edge $pins(west) $pin_layer(west) west $band_bottom $band_top
place_edge $pins(east) $pin_layer(east) east $band_bottom $band_top
set south_row_start [lindex [lsort -integer [lmap item $south_row {[[lindex $item 0] getBBox] xMin}]] 0]
place_edge $pins(south) $pin_layer(south) south [expr {$core_llx + 0.5}] [expr {$south_row_start / double($dbu) - 2.0}]

# REPORT
set row_count [llength [$block getRows]]
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        incr taps
    }
}
set used [expr {$cell_area + $taps * $tap_area + $macro_area}]
set checksum [design_checksum $out_dir floorplan]
set report [open $out_dir/floorplan.rpt w]
puts $report "outline        $outline_source"
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cell area      %.1f um2 (netlist)" $cell_area]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "taps           %d (%.1f um2)" $taps [expr {$taps * $tap_area}]]
puts $report [format "utilization    %.1f %% now, %.1f %% after scan and growth" [expr {100.0 * $used / ($core_width * $core_height)}] \
    [expr {100.0 * ($used + ($cell_area + $scan_area) * $::env(CELL_GROWTH) - $cell_area) / ($core_width * $core_height)}]]
puts $report "rows           $row_count"
puts $report "hanging macros [lmap inst $hanging_macros {$inst getName}]"
puts $report "checksum       $checksum"
puts $report "\nmacro                                      orient      x_um      y_um"
foreach inst [concat $row_macros $hanging_macros] {
    lassign [$inst getLocation] x y
    puts $report [format "%-42s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach edge {west east south} {
    puts $report "\n$edge pins: [llength $pins($edge)]"
}
close $report

write_db $out_dir/lse.odb
