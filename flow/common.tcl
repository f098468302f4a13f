set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram7_64x256}

# STA-1212 comes from an output timing group in the kit's SIMPLE libraries.
suppress_message STA 1212

# LEF
# Only a session that starts from the netlist reads them. A checkpoint
# database carries its own copy.
proc read_physical_views {} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# LIBERTY
# The macros ship a typical view only, which stands in at every corner.
proc read_timing_views {corner} {
    global platform_dir macro_masters
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            read_liberty [lindex $files 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}
