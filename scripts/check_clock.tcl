source [file dirname [info script]]/../flow/common.tcl

set database $::env(CHECK_ODB)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
foreach file [list $database $sdc {*}$spef] {
    if {![file readable $file]} {
        puts "check_clock: FAIL cannot read $file"
        exit 1
    }
}

# DESIGN AND PARASITICS
read_timing_views SS
read_db $database
if {$spef ne ""} {
    # The sign-off extraction may write its divider as | because slashes
    # are part of the flat names.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set source "extracted parasitics from $spef"
}
set ::clock_tree_built 1
set ::free_scan_enable 0
read_sdc $sdc
if {$spef eq ""} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "no SPEF given, placement parasitics estimated, clock wires on M5"
}
set_propagated_clock [all_clocks]
puts "check_clock: $database at SS, $source"

# BUILT TREE
# A clock net counts as buffered when a buffer or inverter drives it, or a
# clock gate whose own clock net is buffered. A port or an unbuffered gate
# ahead of a register means the tree is not built. The walk goes on up to
# the port, so that every clock net is listed for the parasitics item.
array set buffered {}
array set clock_driver {}
proc net_buffered {net} {
    global buffered
    set name [get_full_name $net]
    if {[info exists buffered($name)]} {
        return $buffered($name)
    }
    set buffered($name) 0
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set ::clock_driver($name) [expr {[llength $driver] == 1 ? [get_full_name $driver] : [get_full_name [get_ports -of_objects $net]]}]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set buffered($name) 1
            foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                net_buffered [get_nets -of_objects $pin]
            }
        } else {
            set inputs [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock==1"]
            if {[llength $inputs] > 0} {
                set buffered($name) 1
                foreach pin $inputs {
                    if {![net_buffered [get_nets -of_objects $pin]]} {
                        set buffered($name) 0
                    }
                }
            }
        }
    }
    return $buffered($name)
}

# CORE CLOCK SINKS
# The SRAMs capture on core_clk like the registers, so their clock pins
# count in insertion and skew. The registers' own spread is reported beside.
set arrivals {}
set register_arrivals {}
set sram_arrivals {}
set unbuffered {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        lappend sram_arrivals $arrival
    } else {
        lappend register_arrivals $arrival
    }
    if {![net_buffered [get_nets -of_objects $pin]]} {
        lappend unbuffered [get_full_name $pin]
    }
}
set count [llength $arrivals]
if {[llength $register_arrivals] == 0} {
    puts "check_clock: FAIL no core register is clocked by core_clk"
    exit 1
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / double($count)}]

# CLOCK NET PARASITICS
# A SPEF whose names do not match only warns, so every clock net must
# have been annotated from it.
set items 3
if {$spef ne ""} {
    incr items
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [lmap line [split [sta::redirect_string_end] \n] {
        expr {[regexp {^ (\S+)$} $line -> name] ? $name : [continue]}
    }]
    set bare [lmap name [array names clock_driver] {
        expr {$clock_driver($name) in $unannotated ? $name : [continue]}
    }]
}

# FIGURES
puts [format "tree       %d core clock sinks (%d registers, %d SRAMs), %d with no clock buffer ahead" \
    $count [llength $register_arrivals] [llength $sram_arrivals] [llength $unbuffered]]
puts [format "insertion  %.1f ps latest at %s, %.1f ps mean" $latest $latest_pin $mean]
puts [format "skew       %.1f ps, earliest %.1f ps at %s" $skew $earliest $earliest_pin]
puts [format "registers  %.1f to %.1f ps, skew %.1f ps" [tcl::mathfunc::min {*}$register_arrivals] \
    [tcl::mathfunc::max {*}$register_arrivals] \
    [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]]
if {[llength $sram_arrivals] > 0} {
    puts [format "srams      %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}

# VERDICT
set failed 0
if {[llength $unbuffered] > 0} {
    puts "FAIL tree: [llength $unbuffered] of $count core clock sinks have no clock buffer ahead, first [lindex $unbuffered 0]"
    incr failed
} else {
    puts "PASS tree: every core clock sink has a clock buffer ahead"
}
if {$spef ne "" && [llength $bare] > 0} {
    puts "FAIL parasitics: [llength $bare] of [array size clock_driver] clock nets have none in the SPEF, first [lindex $bare 0]"
    incr failed
} elseif {$spef ne ""} {
    puts "PASS parasitics: all [array size clock_driver] clock nets annotated"
}
if {$latest > $insertion_limit} {
    puts [format "FAIL insertion: %.1f ps over the %s ps limit" $latest $insertion_limit]
    incr failed
} else {
    puts [format "PASS insertion: %.1f ps within the %s ps limit" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew: %.1f ps over the %s ps limit" $skew $skew_limit]
    incr failed
} else {
    puts [format "PASS skew: %.1f ps within the %s ps limit" $skew $skew_limit]
}
if {$failed > 0} {
    puts "check_clock: FAIL $failed of $items items"
    exit 1
}
puts "check_clock: PASS $items items"
