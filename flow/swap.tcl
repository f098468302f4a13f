source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/routed.tcl

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED REPAIR
# The routed repair's full detailed route moved the repaired paths by up to
# 13 ps (r7: setup +10.6 -> -2.5 ps, hold +8.0 -> -3.7 ps). A cell's
# threshold-voltage flavours share footprint and pins, so a swap keeps every
# wire, and the repair's own extraction still holds afterwards. This stage
# swaps cells only, and routes nothing.
set out_dir $::env(SWAP_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]
set spef $::env(ECO_DIR)/after.spef

read_db $::env(ECO_DIR)/lse.odb
read_corner_views
set block [ord::get_db_block]
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
puts "swap: [apply_dont_use $::env(DONT_USE_FILE)] cells set dont_use"
source $platform_dir/setRC.tcl
suppress_message STA 1652

set channel [open $::env(BANNED_FILE)]
set banned [split [string trim [read $channel]] \n]
close $channel

set wired {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend wired $net
    }
}
set footprints [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set footprints [$inst getName] [list [$master getWidth] [$master getHeight]]
}
# The first SDC read in a session times the input ports' paths wrong until
# the SPEF is read again (the m_layer3_tready path read 1.2 ps worse on
# r7), so shift mode is measured first.
set before [dict create shift [mode_slack shift $spef] func [mode_slack func $spef]]

# GLOBAL ROUTE
# A swap marks the cell's nets dirty for the global router, which crashes
# in addDirtyNet when it holds no routes. A global route with the stages'
# layers gives it some; no net is routed again, and the detailed wires
# stay as they are.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# The next flavour in one direction, or "" where there is none or it is
# banned.
proc flavour_master {inst steps} {
    global banned
    set name [[$inst getMaster] getName]
    foreach {from to} $steps {
        if {[string match *$from $name]} {
            set other [string range $name 0 end-[string length $from]]$to
            set master [[ord::get_db] findMaster $other]
            if {$master eq "NULL" || $other in $banned} {
                return ""
            }
            return $master
        }
    }
    return ""
}

# Clock tree cells keep their flavour, so that a swap never moves a clock.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc slower_master {inst} {
    if {[clock_cell $inst]} {
        return ""
    }
    return [flavour_master $inst {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
}

proc faster_master {inst} {
    if {[clock_cell $inst]} {
        return ""
    }
    return [flavour_master $inst {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}

proc hold_slack {pin} {
    return [get_property $pin slack_min]
}

proc setup_slack {pin} {
    return [get_property $pin slack_max]
}

set tried [dict create]
# SETUP
# The resizer's own swap (repair_timing -sequence vt_swap) strips the wires
# of the nets on the cell it swaps (r7: 18 nets of six cells, opens at
# sign-off), so setup is swapped here too: each cell of a failing path at
# the slow corner in functional mode is tried in a faster flavour, the one
# with the most hold slack first, and kept only if the endpoint's setup
# slack rises and the cell's hold slack stays at SWAP_HOLD_MARGIN or more.
load_mode func $spef
set setup_swaps 0
for {set round 0} {$round < $::env(SWAP_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(SWAP_SETUP_MARGIN)]
    if {[llength $ends] == 0} {
        break
    }
    set failing {}
    foreach end $ends {
        set path [$end path]
        set pins {}
        foreach pin [$path pins] {
            if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
                lappend pins $pin
            }
        }
        lappend failing [list [$path pin] $pins]
    }
    set changed 0
    foreach item $failing {
        lassign $item endpoint pins
        set start_slack [setup_slack $endpoint]
        if {$start_slack >= $::env(SWAP_SETUP_MARGIN)} {
            continue
        }
        set ranked {}
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![dict exists $tried [$inst getName]] && [faster_master $inst] ne ""} {
                lappend ranked [list $inst $pin [hold_slack $pin]]
            }
        }
        foreach candidate [lsort -real -decreasing -index 2 $ranked] {
            lassign $candidate inst pin slack
            dict set tried [$inst getName] 1
            if {$slack < $::env(SWAP_HOLD_MARGIN)} {
                continue
            }
            set old [$inst getMaster]
            $inst swapMaster [faster_master $inst]
            if {[hold_slack $pin] >= $::env(SWAP_HOLD_MARGIN) && [setup_slack $endpoint] > $start_slack} {
                puts [format "swap: %s %s -> %s, setup at %s %.1f -> %.1f ps" [$inst getName] \
                    [$old getName] [[$inst getMaster] getName] [get_full_name $endpoint] \
                    $start_slack [setup_slack $endpoint]]
                incr setup_swaps
                set changed 1
                break
            }
            $inst swapMaster $old
        }
    }
    if {!$changed} {
        break
    }
}


# HOLD
# The resizer mends hold with buffers only. Here each cell on a failing
# path is tried in a slower flavour, the one with the most setup slack
# first, and kept only if the endpoint's hold slack rises and the cell's
# worst setup slack at the slow corner stays at SWAP_SETUP_MARGIN or more.
# Both modes are judged with the functional SDC for setup; shift mode's
# hold paths are the functional ones plus the scan paths, which have
# nanoseconds of setup slack in either mode.
set swaps 0
foreach mode {func shift} {
    load_mode $mode $spef
    for {set round 0} {$round < $::env(SWAP_ROUNDS)} {incr round} {
        set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $::env(SWAP_HOLD_MARGIN)]
        if {[llength $ends] == 0} {
            break
        }
        # Paths go stale once a cell is swapped, so their pins are taken
        # first.
        set failing {}
        foreach end $ends {
            set path [$end path]
            set pins {}
            foreach pin [$path pins] {
                if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
                    lappend pins $pin
                }
            }
            lappend failing [list [$path pin] $pins]
        }
        set changed 0
        foreach item $failing {
            lassign $item endpoint pins
            set start_slack [hold_slack $endpoint]
            if {$start_slack >= $::env(SWAP_HOLD_MARGIN)} {
                continue
            }
            set candidates {}
            foreach pin $pins {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[dict exists $tried [$inst getName]] || [slower_master $inst] eq ""} {
                    continue
                }
                lappend candidates [list $inst $pin]
            }
            # Setup slack of each candidate under the functional SDC.
            if {$mode eq "shift"} {
                load_mode func $spef
            }
            set ranked {}
            foreach candidate $candidates {
                lappend ranked [list {*}$candidate [setup_slack [lindex $candidate 1]]]
            }
            set ranked [lsort -real -decreasing -index 2 $ranked]
            foreach candidate $ranked {
                lassign $candidate inst pin slack
                dict set tried [$inst getName] 1
                if {$slack < $::env(SWAP_SETUP_MARGIN)} {
                    continue
                }
                set old [$inst getMaster]
                $inst swapMaster [slower_master $inst]
                set keep [expr {[setup_slack $pin] >= $::env(SWAP_SETUP_MARGIN)}]
                if {$keep && $mode eq "shift"} {
                    load_mode shift $spef
                }
                if {$keep && [hold_slack $endpoint] <= $start_slack} {
                    set keep 0
                }
                if {$keep} {
                    puts [format "swap: %s %s -> %s, hold at %s %.1f -> %.1f ps" [$inst getName] \
                        [$old getName] [[$inst getMaster] getName] [get_full_name $endpoint] \
                        $start_slack [hold_slack $endpoint]]
                    incr swaps
                    set changed 1
                    break
                }
                $inst swapMaster $old
                if {$mode eq "shift"} {
                    load_mode func $spef
                }
            }
            if {$mode eq "shift"} {
                load_mode shift $spef
            }
        }
        if {!$changed} {
            break
        }
    }
}

# Every cell keeps its footprint, so every wire still fits, and every
# wire is still there.
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $footprints [$inst getName]]
            || [dict get $footprints [$inst getName]] ne [list [$master getWidth] [$master getHeight]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "swap: $moved cells changed footprint or are new"
}
set unwired [lmap net $wired {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unwired] > 0} {
    error "swap: [llength $unwired] nets lost their wires, first [lindex $unwired 0]"
}
set checksum [design_checksum $out_dir swap]
write_db $out_dir/lse.odb

# REPORT
set after [dict create func [mode_slack func $spef] shift [mode_slack shift $spef]]
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage swap, the routed repair's extracted parasitics, $setup_swaps setup swaps to faster flavours, $swaps hold swaps to slower flavours"
put_slack_summary $summary $before $after
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary "checksum    $checksum"
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
close $summary
