source [file dirname [info script]]/common.tcl

# CORNERS
# Repair sees the slow corner for setup and the fast one for hold. The SRAM
# views are typical only and stand in at both.
# The kit's FF RVT SIMPLE library gives XOR, XNOR and HA one non-unate arc
# where SS has two unate ones, and STA-1111 reports every such cell. It is
# suppressed so that the log check sees only missing SDC objects.
proc read_corner_views {} {
    global platform_dir macro_masters
    suppress_message STA 1111
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]]
                read_liberty -corner $corner [lindex $files 0]
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
}

# DON'T-USE SET
proc apply_dont_use {file} {
    set channel [open $file]
    set cells {}
    foreach cell [split [read $channel] \n] {
        if {$cell ne "" && [get_lib_cells -quiet $cell] ne ""} {
            lappend cells $cell
        }
    }
    close $channel
    set_dont_use $cells
    return [llength $cells]
}

# CHECKPOINTS
# A line of checksums after each step that changes the design, so that the
# first step at which two builds part can be found.
proc checkpoint {tag} {
    design_checksum $::out_dir $tag
}

# REPAIR IN BOTH MODES
# Functional mode holds scan_en low as sign-off does, and is repaired for
# setup at the slow corner and hold at both. Shift mode then leaves scan_en
# free and adds hold repair on the scan paths and on the paths between the
# two trees, which the functional crossings exempt. Its 10 ns period needs
# no setup repair. The functional SDC is read last.
proc repair_both_modes {parasitics} {
    set ::free_scan_enable 0
    read_sdc $::env(SDC_FUNC)
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    checkpoint "func setup repair"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    checkpoint "func hold repair"
    unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    unset_path_exceptions -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    set ::free_scan_enable 1
    read_sdc $::env(SDC_SHIFT)
    estimate_parasitics $parasitics
    # scan_en is a constant in functional mode, so only here does repair see
    # the slew of its tree at the SE pins. Routed, those pins came out up to
    # 13% over the estimate (r4), hence the margin.
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    checkpoint "shift design repair"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    checkpoint "shift hold repair"
    set ::free_scan_enable 0
    read_sdc $::env(SDC_FUNC)
    estimate_parasitics $parasitics
}

# PEAK MEMORY
proc peak_memory_gb {} {
    set channel [open /proc/[pid]/status]
    set status [read $channel]
    close $channel
    regexp {VmHWM:\s+(\d+)} $status -> kilobytes
    return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

# SLACK BY CLOCK
# Worst and total negative slack of one clock's endpoints, in ps, as
# "wns tns failing". Empty groups give "- 0 0".
proc clock_slack {clock kind {corner ""}} {
    set options [list -path_delay $kind -path_group $clock -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$corner ne ""} {
        lappend options -corner $corner
    }
    sta::redirect_string_begin
    report_checks {*}$options
    set text [sta::redirect_string_end]
    set worst "-"
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    return [list $worst [format %.1f $total] $failing]
}

# AREA AND CELL COUNTS
proc cell_figures {block} {
    set dbu [$block getDefUnits]
    set area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
            || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $area $slvt]
}
