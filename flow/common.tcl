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

# CHECKSUMS
# Builds are compared stage by stage on the netlist and DEF that a database
# holds, never on the .odb, which can carry dates. Each call adds a line to
# the stage's checksums.txt; the stage's own line goes into its report.
proc file_digest {file} {
    return [string range [lindex [exec sha256sum $file] 0] 0 15]
}

proc design_checksum {dir tag} {
    write_verilog $dir/checksum.v
    write_def $dir/checksum.def
    set digests [format "netlist %s  def %s" [file_digest $dir/checksum.v] [file_digest $dir/checksum.def]]
    file delete $dir/checksum.v $dir/checksum.def
    set channel [open $dir/checksums.txt a]
    puts $channel [format "%-30s %s" $tag $digests]
    close $channel
    return $digests
}

# The global router's routes live outside the DEF.
proc guide_checksum {dir tag} {
    write_guides $dir/checksum.guide
    set digest "guides [file_digest $dir/checksum.guide]"
    file delete $dir/checksum.guide
    set channel [open $dir/checksums.txt a]
    puts $channel [format "%-30s %s" $tag $digest]
    close $channel
    return $digest
}
