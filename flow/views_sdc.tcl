source [file dirname [info script]]/common.tcl

set mode $::env(VIEWS_MODE)
read_db $::env(VIEWS_ODB)

# CORNERS
# Each corner reads its own Liberty and extraction, as in sign-off, so the
# port budgets refer to the register nearest the mean clock arrival at all
# three. The kit's FF RVT SIMPLE library gives XOR, XNOR and HA one
# non-unate arc, which STA-1111 reports for every such cell.
suppress_message STA 1111
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
foreach corner {SS TT FF} {
    set spef $::env(VIEWS_SPEF_DIR)/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# MODE
# Shift mode leaves scan_en free as the flow's timing does, because OpenSTA
# passes no clock edge through an ICG whose SE is held at 1.
set ::clock_tree_built 1
set ::free_scan_enable [expr {$mode eq "shift"}]
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
