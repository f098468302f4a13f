source [file dirname [info script]]/scan.tcl

# LEAVES
# Placement stitches by location, so one hop in a chain often joins two
# leaves of the finished tree and shift mode needs hold buffers on it. Here
# the flops of one leaf net follow each other, and only the hops between
# leaves cross the tree's skew.
proc leaf_serpentine {leaves centres bands core_lly band_height} {
    set keyed {}
    foreach leaf $leaves {
        lassign [dict get $centres $leaf] x y
        set band [expr {min($bands - 1, max(0, int(($y - $core_lly) / $band_height)))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Nearest neighbour from the end of the previous leaf. Large leaves fall
# back to the placement serpentine, because the walk grows with the square
# of the leaf.
proc leaf_walk {insts x y band_height} {
    if {[llength $insts] > 200} {
        set low [tcl::mathfunc::min {*}[lmap inst $insts {lindex [$inst getLocation] 1}]]
        set high [tcl::mathfunc::max {*}[lmap inst $insts {lindex [$inst getLocation] 1}]]
        set bands [expr {max(1, int(ceil(($high - $low) / double($band_height))))}]
        return [serpentine $insts $bands $low $band_height]
    }
    set left $insts
    set walk {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $left {
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend walk $inst
        lassign [$inst getLocation] x y
    }
    return $walk
}

# The net names are looked up again on every step, because one driver can
# leave several dead nets behind and a handle would outlive its net. Only
# buffers and inverters are taken out with their net.
proc remove_dead_nets {block names} {
    set removed 0
    while {[llength $names] > 0} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    return $removed
}

# Source of an SI pin, back through buffers, for the wire figure
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

proc hop_length {from to} {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# RESTITCH
# The chains keep their ports, lengths, lockup flop and scan-out buffers.
# Core leaves come first and fabric leaves last, each in a serpentine over
# the leaf centres, and the order is cut as at placement.
proc restitch_chains {block chain_count out_file} {
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set bands [expr {2 * $chain_count}]
    set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]

    set synchronizers [synchronizer_flops $block]
    set flops {}
    set lockups {}
    foreach inst [$block getInsts] {
        if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> chain]} {
            lappend lockups $chain $inst
        } elseif {[is_flop $inst] && [$inst findITerm SI] ne "NULL"} {
            if {$inst in $synchronizers} {
                puts stderr "restitch: synchronizer [$inst getName] has a scan input"
                exit 1
            }
            lappend flops $inst
        }
    }
    if {[llength $lockups] != 2} {
        puts stderr "restitch: [expr {[llength $lockups] / 2}] lockup flops, expected one"
        exit 1
    }
    lassign $lockups lockup_chain lockup

    # Leaves and their domains
    set members [dict create]
    foreach inst $flops {
        dict lappend members [[$inst findITerm CLK] getNet] $inst
    }
    set core_leaves {}
    set fabric_leaves {}
    set centres [dict create]
    set clock_of [dict create]
    dict for {leaf insts} $members {
        set port [clock_port [[lindex $insts 0] findITerm CLK]]
        switch $port {
            core_clk { lappend core_leaves $leaf }
            fabric_clk { lappend fabric_leaves $leaf }
            default {
                puts stderr "restitch: [[lindex $insts 0] getName] is clocked from $port"
                exit 1
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            dict set clock_of $inst $port
        }
        dict set centres $leaf [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }

    # Order
    set order {}
    set x [$core xMin]
    set y [$core yMin]
    foreach leaves [list $core_leaves $fabric_leaves] {
        foreach leaf [leaf_serpentine $leaves $centres $bands [$core yMin] $band_height] {
            set walk [leaf_walk [dict get $members $leaf] $x $y $band_height]
            lappend order {*}$walk
            lassign [[lindex $walk end] getLocation] x y
        }
    }
    set total [llength $order]
    set last_length [expr {$total / $chain_count + ($chain_count - 1 < $total % $chain_count)}]
    set fabric_count 0
    foreach leaf $fabric_leaves {
        incr fabric_count [llength [dict get $members $leaf]]
    }
    if {$lockup_chain != $chain_count - 1 || $fabric_count == 0 || $fabric_count >= $last_length} {
        puts stderr "restitch: the fabric segment does not fit behind the lockup in chain $lockup_chain"
        exit 1
    }

    # Old connections
    set old_length 0
    set old_nets {}
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        set source [scan_source $iterm]
        if {$source ne "NULL"} {
            set old_length [expr {$old_length + [hop_length $source $inst]}]
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    foreach iterm [list [$lockup findITerm D] [$lockup findITerm QN]] {
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    set out_buffers {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set buffer [$block findInst scan_out_buffer_$chain]
        if {$buffer eq "NULL"} {
            puts stderr "restitch: no scan_out_buffer_$chain"
            exit 1
        }
        set iterm [$buffer findITerm A]
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        lappend out_buffers $buffer
    }

    # New connections
    set new_length 0
    set channel [open $out_file w]
    puts $channel "# chain position instance clock"
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        set chain_members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # scan_in to the first SI through the port buffer. Repair buffers that
        # led to the old first flop are left without loads and go below, and
        # the old first SI leaves the port net when a buffer is added.
        set net [scan_in_net $block $chain]

        set position 0
        set previous ""
        foreach inst $chain_members {
            if {$previous ne "" && [dict get $clock_of $previous] eq "core_clk"
                    && [dict get $clock_of $inst] eq "fabric_clk"} {
                [$lockup findITerm D] connect $net
                set lockup_net [$block findNet scan_lockup_out_$chain]
                if {$lockup_net eq "NULL"} {
                    set lockup_net [odb::dbNet_create $block scan_lockup_out_$chain]
                }
                [$lockup findITerm QN] connect $lockup_net
                set net $lockup_net
                puts $channel "$chain $position [$lockup getName] core_clk_fall"
                incr position
                set previous $lockup
            }
            if {$previous ne ""} {
                set new_length [expr {$new_length + [hop_length $previous $inst]}]
            }
            [$inst findITerm SI] connect $net
            set q [$inst findITerm QN]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set name scan_restitch_${chain}_$position
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $name]
                }
                $q connect $net
            }
            puts $channel "$chain $position [$inst getName] [dict get $clock_of $inst]"
            incr position
            set previous $inst
        }
        [[lindex $out_buffers $chain] findITerm A] connect $net
    }
    close $channel
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count) + ($chain == $lockup_chain)}]
    }

    set removed [remove_dead_nets $block [lsort -unique $old_nets]]
    puts [format "restitch: %d flops on %d core and %d fabric leaves, %d buffers removed" \
        $total [llength $core_leaves] [llength $fabric_leaves] $removed]
    puts [format "restitch: chains of %d to %d elements, flop to flop %.0f um before and %.0f um after" \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
        [expr {$old_length / double($dbu)}] [expr {$new_length / double($dbu)}]]
    return $order
}
