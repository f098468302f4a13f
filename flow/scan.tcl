# SYNCHRONIZERS
# The first stage is found by its instance name. The second stage can take
# the name of the signal it drives, so it is found as the flop fed by a first
# stage, directly or through one inverter or buffer.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc synchronizer_flops {block} {
    set first {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst] && [regexp $::env(SYNC_PATTERN) [$inst getName]]} {
            lappend first $inst
        }
    }
    set found $first
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || $inst in $found} {
            continue
        }
        set source [driver_of [[$inst findITerm D] getNet]]
        if {$source ne "NULL" && [regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
            set source [driver_of [[$source findITerm A] getNet]]
        }
        if {$source ne "NULL" && $source in $first} {
            lappend found $inst
        }
    }
    return $found
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached by walking back from its clock
# pin through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

# SWAP
# odb cannot swap masters with different pin counts, so the scan twin is a
# new instance of the same name that takes over the old pins' nets.
proc replace_with {block inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    return $twin
}

# Every flop outside the synchronizers takes its SDFH twin of the same drive
# and threshold. SDFH has only QN, like DFFHQN, so the functional path keeps
# its polarity. SE joins scan_en, and SI is connected when the chains are
# stitched.
proc swap_to_scan {block scan_enable} {
    set db [ord::get_db]
    set skipped [synchronizer_flops $block]
    set swapped {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || $inst in $skipped} {
            continue
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
            puts stderr "scan: [$inst getName] is a $name, which has no scan twin"
            exit 1
        }
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            puts stderr "scan: no SDFH$drive for [$inst getName]"
            exit 1
        }
        set scan_flop [replace_with $block $inst $twin]
        [$scan_flop findITerm SE] connect $scan_enable
        lappend swapped $scan_flop
    }
    return [list $swapped $skipped]
}

# STITCH
# Core flops come first and fabric flops last, each in a serpentine over
# horizontal bands from the south-west corner, and the joined order is cut
# into chains that differ by at most one flop. Only the chain that holds the
# cut between the domains has both, and there the core segment leads.
proc serpentine {insts bands core_lly band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, max(0, int(($y - $core_lly) / $band_height)))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $y $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 3}]
}

# A netlist with split ports names each bit as an escaped scalar.
proc port_bit {block bus bit} {
    foreach name [list "$bus\[$bit\]" "$bus\\\[$bit\\\]"] {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    puts stderr "scan: no port $bus\[$bit\]"
    exit 1
}

proc remove_dangling {block nets} {
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > 0} {
            continue
        }
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver ne "NULL"} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            set nets [concat $nets $inputs]
        }
    }
}

# The scan_in ports have no load when the port buffers go in, so each chain
# gets its own port buffer here, beside the port. Without it a chain whose
# first flop stands near the port met the port with no buffer (r5).
proc scan_in_net {block chain} {
    set port [port_bit $block scan_in $chain]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master scan_in_buffer_$chain]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block scan_in_buffer_${chain}_net]
    [$buffer findITerm Y] connect $output
    return $output
}

proc stitch_chains {block flops chain_count out_file} {
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set band_height [expr {([$core yMax] - [$core yMin]) / double(2 * $chain_count)}]

    set core_flops {}
    set fabric_flops {}
    foreach inst $flops {
        set port [clock_port [$inst findITerm CLK]]
        switch $port {
            core_clk { lappend core_flops $inst }
            fabric_clk { lappend fabric_flops $inst }
            default {
                puts stderr "scan: [$inst getName] is clocked from $port"
                exit 1
            }
        }
    }
    set order [concat \
        [serpentine $core_flops [expr {2 * $chain_count}] [$core yMin] $band_height] \
        [serpentine $fabric_flops [expr {2 * $chain_count}] [$core yMin] $band_height]]

    # Old drivers of scan_out, such as a tie cell and its buffers, are
    # removed once the ports leave their nets. They go in order of name,
    # since sorted handles would follow their addresses in memory.
    set old_nets {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [port_bit $block scan_out $chain]
        if {[$bterm getNet] ne "NULL"} {
            lappend old_nets [[$bterm getNet] getName]
            $bterm disconnect
        }
    }
    remove_dangling $block [lmap name [lsort -unique $old_nets] {$block findNet $name}]

    set buffer [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
    set lockup_master [[ord::get_db] findMaster DFFLQNx1_ASAP7_75t_L]
    set total [llength $order]
    set clock_of [dict create]
    foreach inst $core_flops { dict set clock_of $inst core_clk }
    foreach inst $fabric_flops { dict set clock_of $inst fabric_clk }
    set channel [open $out_file w]
    puts $channel "# chain position instance clock"
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        set members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        set net [scan_in_net $block $chain]

        set position 0
        set previous_clock core_clk
        foreach inst $members {
            # A falling-edge core flop ahead of the first fabric flop lets the two
            # clock pins arrive up to about half a shift period apart in test.
            if {$previous_clock eq "core_clk" && [dict get $clock_of $inst] eq "fabric_clk"} {
                set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                [$lockup findITerm D] connect $net
                [$lockup findITerm CLK] connect [[$block findBTerm core_clk] getNet]
                set net [odb::dbNet_create $block scan_lockup_out_$chain]
                [$lockup findITerm QN] connect $net
                lassign [$inst getLocation] x y
                $lockup setLocation $x $y
                $lockup setPlacementStatus PLACED
                puts $channel "$chain $position [$lockup getName] core_clk_fall"
                incr position
            }
            set previous_clock [dict get $clock_of $inst]
            [$inst findITerm SI] connect $net
            set q [$inst findITerm QN]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain_${chain}_$position]
                $q connect $net
            }
            puts $channel "$chain $position [$inst getName] [dict get $clock_of $inst]"
            incr position
        }

        # last QN to scan_out through a buffer
        set out_net [odb::dbNet_create $block scan_out_drive_$chain]
        [port_bit $block scan_out $chain] connect $out_net
        set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $out_net
        set pin [[port_bit $block scan_out $chain] getBBox]
        $driver setLocation [$pin xMin] [[$block getCoreArea] yMin]
        $driver setPlacementStatus PLACED
    }
    close $channel
    return $order
}
