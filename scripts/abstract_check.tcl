source [file dirname [info script]]/../flow/common.tcl

proc fail {message} {
    puts "abstract_check: FAIL $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set side [input CHECK_SIDE]
set corner [input CHECK_CORNER]
set sdc [input CHECK_SDC]
set table_file [input CHECK_TABLE]
file mkdir [file dirname $table_file]

# PORT GROUPS
# Each interface prefix and the clock that times its ports. The last scan
# chain ends in the fabric segment, so scan_out[15] is on fabric_clk. The
# resets are left out, because the block bounds them with set_max_delay
# from the port, which the abstract cannot carry.
set groups {
    s_coef   core_clk
    m_layer0 core_clk
    m_layer1 core_clk
    m_layer2 core_clk
    m_layer3 core_clk
    rate     core_clk
    ahb      fabric_clk
    scan     core_clk
}

proc port_group {name} {
    foreach {prefix clock} $::groups {
        if {[string match ${prefix}_* $name]} {
            if {$name eq "scan_out\[15\]"} {
                set clock fabric_clk
            }
            return [list $prefix $clock]
        }
    }
    return {}
}

# DESIGN
if {$side eq "block"} {
    set database [input CHECK_ODB]
    set spef [input CHECK_SPEF]
    foreach file [list $database $spef $sdc] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_timing_views $corner
    read_db $database
    # The clocks are propagated after the SDC, so that the port budgets take
    # no reference register and can be set to zero below.
    set ::clock_tree_built 0
    set ::free_scan_enable 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
} elseif {$side eq "abstract"} {
    set lef [input CHECK_LEF]
    set library [input CHECK_LIB]
    foreach file [list $lef $library $sdc] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $lef
    read_liberty $library

    # The wrapper puts every signal pin of the abstract on a port of its own
    # name, which links the LEF and the Liberty views to each other.
    set master [[ord::get_db] findMaster lse]
    if {$master eq "NULL"} {
        fail "$lef has no macro lse"
    }
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> base bit
        dict set directions $base [string tolower [$mterm getIoType]]
        if {$bit eq ""} {
            dict set widths $base 0
        } elseif {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
            dict set widths $base [expr {$bit + 1}]
        }
    }
    set wrapper_file [file rootname $table_file].v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module lse_top ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        puts $wrapper "  [dict get $directions $base] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
    }
    puts $wrapper "  lse u_lse ([join [lmap base [dict keys $widths] {format .%s(%s) $base $base}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_file
    link_design lse_top

    # Clocks and loads are the block SDC's own lines. The ports get no
    # driving cell, because the abstract's input arcs already hold the one
    # of the block SDC.
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(create_clock|set_load) } $line]} {
            eval $line
        }
    }
    close $channel
    set_propagated_clock [all_clocks]
} else {
    fail "CHECK_SIDE is $side, not block or abstract"
}

# PORT BUDGETS
# With zero budgets and no uncertainty, a port's setup is the period less
# its slack, its hold the negative hold slack, and its clock to output the
# period less the setup slack (latest) or the hold slack (earliest).
set_clock_uncertainty 0 [all_clocks]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set group [port_group [get_name $port]]
    if {$group eq {}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [lindex $group 1] $port
    } else {
        set_output_delay 0 -clock [lindex $group 1] $port
    }
}

# A port without a timed path reports its budget as slack, so any zero
# slack is confirmed by a path search.
proc port_figures {table label} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_name $port]
        set group [port_group $name]
        if {$group eq {}} {
            continue
        }
        lassign $group prefix clock
        set period [get_property [get_clocks $clock] period]
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {$late in {INF -INF} || $early in {INF -INF}
            || (($late == 0 || $early == 0) && [sta::find_timing_paths -from $port -path_delay min_max] eq "")} {
            set first "-"
            set second "-"
        } elseif {[get_property $port direction] eq "input"} {
            set first [format %.2f [expr {$period - $late}]]
            set second [format %.2f [expr {-$early}]]
        } else {
            set first [format %.2f [expr {$period - $late}]]
            set second [format %.2f $early]
        }
        puts $table [join [list [get_property $port direction] $label $prefix $name $first $second] \t]
    }
}

proc register_latency {table label} {
    foreach clock {core_clk fabric_clk} {
        set late {}
        set early {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        puts $table [join [list latency $label $clock [format %.2f [tcl::mathfunc::max {*}$late]] \
            [format %.2f [tcl::mathfunc::min {*}$early]]] \t]
    }
}

# FIGURES
# The block is measured as signed off and again without derates, because
# the abstract leaves the derates out.
set table [open $table_file w]
puts $table [join [list corner $corner] \t]
if {$side eq "block"} {
    port_figures $table signoff
    register_latency $table signoff
    unset_timing_derate
    port_figures $table nominal
    register_latency $table nominal
} else {
    port_figures $table abstract
}
close $table
puts "abstract_check: $side figures at $corner in $table_file"
