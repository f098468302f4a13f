source [file dirname [info script]]/../flow/scan.tcl

set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
    puts stderr "check_floorplan: no database $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / $dbu}]]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# OUTLINE
# The core is 3:2 within 1% and the long side runs east-west.
set aspect [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($aspect - 1.5) <= 0.015 && [$die dx] > [$die dy]}] \
    "core [um [$core dx]] x [um [$core dy]] um (aspect [format %.3f $aspect]), die [um [$die dx]] x [um [$die dy]] um"

# UTILIZATION
# Cells, taps and macros over the core, without fill. Placement comes before
# the clock tree and hold repair, so its band reaches further below the
# target than the routed design's.
set used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set low [expr {$::env(UTILIZATION) - $::env(UTILIZATION_BELOW)}]
set high [expr {$::env(UTILIZATION) + $::env(UTILIZATION_ABOVE)}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f %% (band %s to %s %%)" $utilization $low $high]

# MACROS
set planes [dict create]
set others {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp -nocase $::env(PLANE_PATTERN) $name]
            && [regexp {(\d+)\D*$} $name -> index]} {
        dict set planes [scan $index %d] $inst
    } else {
        lappend others $inst
    }
}
result macro_count [expr {[dict size $planes] == 16 && [llength $others] == 2}] \
    "[dict size $planes] plane macros, [llength $others] others"

set macros [concat [dict values $planes] $others]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend problems "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0 && [overlaps $box [$other getBBox]]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
result macro_legal [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "inside the core, fixed, on grid, no overlap"}]

# Odd planes are mirrored and face their even partner across one channel.
# Planes 15 to 8 sit flush with the north edge and 7 to 0 with the south
# edge, in falling order from west to east.
set site [[lindex [$block getRows] 0] getSite]
set flush_limit [$site getHeight]
set problems {}
for {set plane 0} {$plane < 16 && [dict exists $planes $plane]} {incr plane} {
    set inst [dict get $planes $plane]
    set box [$inst getBBox]
    set expected [expr {$plane % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        lappend problems "plane $plane is [$inst getOrient], expected $expected"
    }
    if {$plane >= 8 && [$core yMax] - [$box yMax] >= $flush_limit} {
        lappend problems "plane $plane is [um [expr {[$core yMax] - [$box yMax]}]] um off the north edge"
    }
    if {$plane < 8 && [$box yMin] - [$core yMin] >= $flush_limit} {
        lappend problems "plane $plane is [um [expr {[$box yMin] - [$core yMin]}]] um off the south edge"
    }
    if {$plane % 2 && [dict exists $planes [expr {$plane - 1}]]} {
        set partner [[dict get $planes [expr {$plane - 1}]] getBBox]
        set channel [expr {([$partner xMin] - [$box xMax]) / $dbu}]
        if {$channel < $::env(CHANNEL_WIDTH)} {
            lappend problems "channel of planes $plane and [expr {$plane - 1}] is $channel um"
        }
    }
    if {$plane != 7 && $plane != 15 && [dict exists $planes [expr {$plane + 1}]]} {
        if {[[[dict get $planes [expr {$plane + 1}]] getBBox] xMin] > [$box xMin]} {
            lappend problems "plane [expr {$plane + 1}] lies east of plane $plane"
        }
    }
}
foreach inst $others {
    if {[$inst getOrient] ne "R0"} {
        lappend problems "[$inst getName] is [$inst getOrient], expected R0"
    }
}
result macro_plan [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "facing pairs MY and R0, rows flush with the north and south edges"}]

# KEEP-OUTS
# No row runs within the halo of a macro, no row is narrower than a strip,
# and every channel holds rows, with a soft blockage over its mouth.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set problems {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $::env(STRIP_MIN_WIDTH) * $dbu - 1} {
        lappend problems "row [$row getName] is [um [$box dx]] um wide"
    }
    foreach inst $macros {
        set keep_out [$inst getBBox]
        set grown [odb::Rect]
        $grown init [expr {[$keep_out xMin] - $halo + 1}] [expr {[$keep_out yMin] - $halo + 1}] \
            [expr {[$keep_out xMax] + $halo - 1}] [expr {[$keep_out yMax] + $halo - 1}]
        if {[overlaps $box $grown]} {
            lappend problems "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}
set soft [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
set mouths 0
foreach west {15 13 11 9 7 5 3 1} {
    if {![dict exists $planes $west] || ![dict exists $planes [expr {$west - 1}]]} {
        continue
    }
    set left [[dict get $planes $west] getBBox]
    set right [[dict get $planes [expr {$west - 1}]] getBBox]
    set covered 0
    foreach box $soft {
        if {[$box xMin] <= [$left xMax] + $halo && [$box xMax] >= [$right xMin] - $halo
                && [$box yMin] < [$left yMax] && [$box yMax] > [$left yMin]} {
            set covered 1
        }
    }
    if {$covered} {
        incr mouths
    } else {
        lappend problems "no soft blockage in the channel of planes $west and [expr {$west - 1}]"
    }
    set channel_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$left xMax] && [$box xMax] <= [$right xMin] && [$box yMin] < [$left yMax] && [$box yMax] > [$left yMin]} {
            incr channel_rows
        }
    }
    if {$channel_rows == 0} {
        lappend problems "no rows in the channel of planes $west and [expr {$west - 1}]"
    }
}
result keep_outs [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength [$block getRows]] rows clear of macro halos, $mouths channel mouths blocked"}]

# PINS
# Each port group has its edge and layer. core_clk must lie on the south
# edge within 5 um of the south-west corner.
set sides {
    s_coef_* west M4
    m_layer* east M4
    rate_* east M4
    ahb_* south M5
    scan_* south M5
    core_* south M5
    fabric_* south M5
}
set problems {}
set counts [dict create west 0 east 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side layer} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            set expected_layer $layer
            break
        }
    }
    set pins [$bterm getBPins]
    if {$expected eq "" || [llength $pins] != 1} {
        lappend problems "$name has no rule or [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    if {$side ne $expected || $layer ne $expected_layer} {
        lappend problems "$name on $side $layer, expected $expected $expected_layer"
    } else {
        dict incr counts $side
    }
    if {$name eq "core_clk" && ([$box xMin] - [$die xMin] > 5 * $dbu || $side ne "south")} {
        lappend problems "core_clk is [um [expr {[$box xMin] - [$die xMin]}]] um from the south-west corner"
    }
}
result pins [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south]"}]

# SCAN CHAINS
# Each chain is traced in the netlist from scan_in[i] to scan_out[i], through
# SI pins and any buffers that repair put on the way.
proc next_stage {net} {
    set queue [list $net]
    set found {}
    set out ""
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set out [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[[$iterm getMTerm] getName] eq "D" && [regexp {^DFFLQN} $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $found $out]
}

set synchronizers [synchronizer_flops $block]
set chained [dict create]
set lengths {}
set problems {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[port_bit $block scan_in $chain] getNet]
    set domains {}
    set length 0
    while {1} {
        lassign [next_stage $net] found out
        if {[llength $found] == 0} {
            if {$out ne "scan_out\[$chain\]" && $out ne "scan_out\\\[$chain\\\]"} {
                lappend problems "chain $chain ends at '$out' after $length flops"
            }
            break
        }
        if {[llength $found] > 1} {
            lappend problems "chain $chain forks after $length flops"
            break
        }
        set flop [lindex $found 0]
        if {[dict exists $chained $flop]} {
            lappend problems "chain $chain loops at [$flop getName]"
            break
        }
        dict set chained $flop $chain
        if {$flop in $synchronizers} {
            lappend problems "synchronizer [$flop getName] in chain $chain"
        }
        set domain [clock_port [$flop findITerm CLK]]
        if {[regexp {^DFFLQN} [[$flop getMaster] getName]]} {
            set domain lockup
        }
        if {[lindex $domains end] ne $domain} {
            lappend domains $domain
        }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    # The core segment leads, and a falling-edge lockup flop separates it from
    # the fabric segment.
    if {$domains ni {core_clk fabric_clk {core_clk lockup fabric_clk}}} {
        lappend problems "chain $chain runs through [join $domains { then }]"
    }
}
# Spare flip-flops hold no state of the function and stay out of the chains.
set unchained 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst] && $inst ni $synchronizers && ![dict exists $chained $inst]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr unchained
        }
    }
}
if {$unchained > 0} {
    lappend problems "$unchained flops outside every chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$spread > $::env(CHAIN_BALANCE_PCT)} {
    lappend problems [format "chains differ by %.2f %%" $spread]
}
result scan [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : [format "%d chains of %d to %d flops (%.2f %%), %d synchronizer flops and %d spare flops outside" [llength $lengths] $shortest $longest $spread [llength $synchronizers] $spare_flops]}]

# ROUTING LAYERS
# Signals may use M1 to M7. The block's own limit and every signal pin must
# agree. The supply pins are M9 straps of the chip grid.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set block_level [$block getMaxRoutingLayer]
set setting_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
result routing_layers [expr {$block_level > 0 && $block_level <= $top_level && $setting_level <= $top_level && $high_pins == 0}] \
    "block limit level $block_level, setting $::env(MAX_ROUTING_LAYER), $high_pins signal pins above M7"

if {$failures > 0} {
    puts "check_floorplan: FAIL $failures checks"
    exit 1
}
puts "check_floorplan: PASS"
