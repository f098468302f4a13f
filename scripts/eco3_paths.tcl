source [file dirname [info script]]/../flow/common.tcl

# The paths that release 1.3 changes, timed at one corner on the sign-off
# extraction. On 1.2's database, where the spare flip-flop is tied, a path
# that does not exist is reported as none; on 1.3's every path must exist.
set corner $::env(PATHS_CORNER)
read_db $::env(PATHS_ODB)
read_timing_views $corner
set ::clock_tree_built 1
set block [ord::get_db_block]

set paths {
    func "TLAST to frame_error" {-from s_coef_tlast -to frame_error/D}
    func "TLAST to the spare flop" {-from s_coef_tlast -to spare_g17_sdff_1/D}
    func "spare flop to frame_error" {-from spare_g17_sdff_1/CLK -to frame_error/D}
    func "spare flop to itself" {-from spare_g17_sdff_1/CLK -to spare_g17_sdff_1/D}
    func "BASE_SIZE gate enable" {-to u_ahb_regs.u_base_gate.u_icg/ENA}
    shift "scan hop into the spare flop" {-from frame_error/CLK -to spare_g17_sdff_1/SI}
    shift "scan hop out of the spare flop" {-from spare_g17_sdff_1/CLK -to u_coef_in.ready/SI}
    func "request to the stale flop" {-from u_stat_cdc.request_sync/CLK -to spare_g09_sdff_1/D}
    func "acknowledge to the stale flop" {-from u_stat_cdc.acknowledge/CLK -to spare_g09_sdff_1/D}
    func "fabric reset to the stale flop" {-from u_fabric_reset_sync.stage2/CLK -to spare_g09_sdff_1/D}
    func "stale flop to itself" {-from spare_g09_sdff_1/CLK -to spare_g09_sdff_1/D}
    func "counter copy gate enable" {-to u_stat_cdc.u_copy_gate.u_icg/ENA}
    shift "hop into the stale flop" {-from u_stat_cdc.acknowledge/CLK -to spare_g09_sdff_1/SI}
    shift "hop out of the stale flop" {-from spare_g09_sdff_1/CLK -to u_cfg_cdc.resend/SI}
}

proc pins_exist {arguments} {
    foreach {option name} $arguments {
        if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
            return 0
        }
    }
    return 1
}

set report [open $::env(PATHS_OUT) w]
puts $report [format "%-6s %-32s %-4s %10s %10s" mode path corner setup_ps hold_ps]
foreach mode {func shift} {
    set ::free_scan_enable [expr {$mode eq "shift"}]
    read_sdc $::env(SDC_[string toupper $mode])
    read_spef $::env(PATHS_SPEF)
    foreach {path_mode label arguments} $paths {
        if {$path_mode ne $mode} {
            continue
        }
        if {![pins_exist $arguments]} {
            puts $report [format "%-6s %-32s %-4s %10s %10s" $mode $label $corner absent absent]
            continue
        }
        set slacks {}
        foreach kind {max min} {
            set found [find_timing_paths {*}$arguments -path_delay $kind -group_path_count 1]
            if {[llength $found] > 0} {
                lappend slacks [format %.2f [expr {[get_property [lindex $found 0] slack] * 1.0}]]
            } elseif {$::env(PATHS_RELEASE) eq "lse_eco2"} {
                lappend slacks none
            } else {
                error "eco3_paths: no $kind path for $label"
            }
        }
        puts $report [format "%-6s %-32s %-4s %10s %10s" $mode $label $corner {*}$slacks]
    }
}
close $report
