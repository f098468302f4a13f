source [file dirname [info script]]/../flow/backend.tcl

set database $::env(SKEW_ODB)
set slow_spef $::env(SKEW_SLOW_SPEF)
set fast_spef $::env(SKEW_FAST_SPEF)
set sdc $::env(SKEW_SDC)
set skew $::env(SKEW_PS)
set out_dir $::env(SKEW_DIR)
file mkdir $out_dir
set report [open $out_dir/scan_skew.rpt w]

proc say {line} {
    puts $line
    puts $::report $line
    flush $::report
}

proc give_up {message} {
    say "scan_skew: FAIL $message"
    exit 1
}

if {![string is double -strict $skew] || $skew <= 0} {
    give_up "skew '$skew' is not a positive number of ps"
}
foreach file [list $database $slow_spef $fast_spef $sdc] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

# DESIGN, SHIFT CONSTRAINTS AND PARASITICS
read_db $database
read_corner_views
set ::clock_tree_built 1

# scan_en is left free, because OpenSTA passes no clock edge through an ICG
# whose SE is held at 1.
set ::free_scan_enable 1
read_sdc $sdc

# The sign-off extraction may write its divider as | because slashes are
# part of the flat names.
foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
say "scan_skew: $database in shift, setup at SS ($slow_spef), hold at FF ($fast_spef)"

# SHIFT PATHS
# scan_en stays high through shift and selects SI, so only a path into a
# scan input or into a lockup flop carries a chain. Paths into D and SE pins
# are listed apart and not judged.
set lockups [lsort [get_full_name [get_cells -quiet scan_lockup_*]]]
if {[llength $lockups] == 0} {
    give_up "no lockup flop (scan_lockup_*) in $database"
}

# Path ends are freed by the next search, so each one is copied out at once
# as {slack start end}.
proc crossing_paths {from to kind corner} {
    set paths {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
        -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    return [lsort -real -index 0 $paths]
}

proc shift_path {path} {
    set pin [lindex $path 2]
    return [expr {[file tail $pin] eq "SI" || [file dirname $pin] in $::lockups}]
}

# SLACK AT BOTH SKEWS
set line_format "%-7s %-24s %-6s %6s %10s  %s"
proc row {label direction check paths} {
    if {[llength $paths] == 0} {
        return [format $::line_format $label $direction $check 0 - -]
    }
    lassign [lindex $paths 0] slack start end
    return [format $::line_format $label $direction $check [llength $paths] [format %.1f $slack] "$start -> $end"]
}

set judged {}
set starts {}
set path_pins {}
set other_rows {}
say [format $line_format skew_ps direction check paths worst_ps "worst path"]
foreach offset [list $skew -$skew] {
    set_clock_latency -source $offset [get_clocks fabric_clk]
    set label [format %+g $offset]
    foreach {check kind corner} {setup max slow hold min fast} {
        set worst {}
        foreach {from to} {core_clk fabric_clk fabric_clk core_clk} {
            set shift_paths {}
            set other_paths {}
            foreach path [crossing_paths $from $to $kind $corner] {
                if {[shift_path $path]} {
                    lappend shift_paths $path
                } else {
                    lappend other_paths $path
                }
            }
            say [row $label "$from -> $to" $check $shift_paths]
            lappend other_rows [row $label "$from -> $to" $check $other_paths]
            foreach path $shift_paths {
                lassign $path slack start end
                dict set starts $label $check [file dirname $start] 1
                dict set path_pins $start 1
                dict set path_pins $end 1
            }
            if {[llength $shift_paths] > 0 && ($worst eq "" || [lindex $shift_paths 0 0] < [lindex $worst 0])} {
                set worst [lindex $shift_paths 0]
            }
        }
        dict set judged "$check $label" $worst
        if {$worst ne ""} {
            report_checks -from [get_cells [file dirname [lindex $worst 1]]] -to [get_pins [lindex $worst 2]] \
                -path_delay $kind -corner $corner -fields {slew cap}
        }
    }
}
say "paths into D and SE pins, not captured in shift and not judged:"
foreach row $other_rows {
    say $row
}

# VERDICT
set failed 0
set items 0
proc verdict {passed text} {
    incr ::items
    if {$passed} {
        say "PASS $text"
    } else {
        say "FAIL $text"
        incr ::failed
    }
}

# A SPEF whose names do not match only warns and leaves the nets without
# wire load, so the data and clock nets of the judged paths must carry wire
# capacitance at both corners.
set nets {}
foreach pin [dict keys $path_pins] {
    foreach object [concat [get_pins -quiet $pin] [get_ports -quiet $pin] [get_pins -quiet [file dirname $pin]/CLK]] {
        set net [get_nets -quiet -of_objects $object]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
}
foreach corner {slow fast} {
    set bare {}
    foreach net [dict keys $nets] {
        sta::redirect_string_begin
        report_net -corner $corner $net
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance] || $capacitance <= 0} {
            lappend bare $net
        }
    }
    verdict [expr {[dict size $nets] > 0 && [llength $bare] == 0}] \
        "parasitics $corner: [llength $bare] of [dict size $nets] nets on the judged paths have no wire capacitance[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
}

set missing {}
foreach label [list [format %+g $skew] [format %+g -$skew]] {
    foreach check {setup hold} {
        foreach lockup $lockups {
            if {![dict exists $starts $label $check $lockup]} {
                lappend missing "$lockup ($check $label)"
            }
        }
    }
}
verdict [expr {[llength $missing] == 0}] \
    "lockup: [llength $lockups] lockup flops, [llength $missing] without a timed crossing[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"

dict for {key worst} $judged {
    if {$worst eq ""} {
        verdict 0 "$key ps: no path crosses between the clocks into a scan input"
    } else {
        lassign $worst slack start end
        verdict [expr {$slack >= 0}] [format "%s ps: worst %.1f ps, %s -> %s" $key $slack $start $end]
    }
}

if {$failed > 0} {
    say "scan_skew: FAIL $failed of $items items at a fabric_clk skew of +-$skew ps"
    exit 1
}
say "scan_skew: PASS $items items at a fabric_clk skew of +-$skew ps"
