# PROCEDURES FOR THE ROUTED DATABASE
# Shared by the routed repair and the swaps that follow it, which time the
# routed database on a SPEF of their own extraction at both corners.

# A load set after the SPEF is only timed right once the SPEF is read again.
proc load_mode {mode spef} {
    set ::free_scan_enable [expr {$mode eq "shift"}]
    read_sdc $::env(SDC_[string toupper $mode])
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc mode_slack {mode spef} {
    load_mode $mode $spef
    set figures {}
    foreach clock {core_clk fabric_clk} {
        dict set figures $clock setup [clock_slack $clock max slow]
        dict set figures $clock hold [clock_slack $clock min fast]
    }
    return $figures
}

# One line per mode, clock and check, after against before.
proc put_slack_summary {channel before after} {
    foreach mode {func shift} {
        foreach clock {core_clk fabric_clk} {
            foreach {check corner} {setup SS hold FF} {
                puts $channel [format "%-6s %-11s %-5s %s  wns %s ps  tns %s ps  failing %s (before: wns %s, tns %s)" \
                    $mode $clock $check $corner {*}[dict get $after $mode $clock $check] \
                    {*}[lrange [dict get $before $mode $clock $check] 0 1]]
            }
        }
    }
}
