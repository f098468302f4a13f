proc read_liberty_file {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Name a cell's function, drive and threshold voltage from its name, for
# example NAND2xp33_ASAP7_75t_L gives NAND2, 0.33 and L.
proc split_name {cell} {
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $cell -> base vt]} {
        return {}
    }
    if {![regexp {^(.*?)x(p[0-9]+|[0-9]+(?:p[0-9]+)?)([A-Za-z]*)$} $base -> function drive tail]} {
        return {}
    }
    set drive [string map {p .} $drive]
    if {[string index $drive 0] eq "."} {
        set drive 0$drive
    }
    return [list $function $drive $vt]
}

# AND-OR and OR-AND names give one digit for each input group, in either
# style: AO221 is groups 2, 2 and 1, and A2O1A1I is groups 2, 1 and 1.
proc input_groups {function} {
    if {[regexp {^(AOI|AO|OAI|OA)([0-9]+)$} $function -> kind digits]} {
        return [string length $digits]
    }
    if {[regexp {^[AO][0-9]([AO][0-9])+I?$} $function]} {
        return [regexp -all {[0-9]} $function]
    }
    return 0
}

lassign $argv liberty_dir output_dir
if {$output_dir eq ""} {
    puts stderr "usage: cell_list.tcl LIBERTY_DIR OUTPUT_DIR"
    exit 2
}

# READ THE KIT
set files [lsort [glob -nocomplain -directory $liberty_dir asap7sc7p5t_*.lib asap7sc7p5t_*.lib.gz]]
set files [lsearch -all -inline -not -regexp $files {_SRAM_}]
if {[llength $files] == 0} {
    puts stderr "cell_list: no standard-cell Liberty in $liberty_dir"
    exit 1
}

set pattern {(?:^|\n)\s*(cell|ff|ff_bank|latch|statetable|clock_gating_integrated_cell|pin)\s*[(:]\s*"?([A-Za-z0-9_]*)}
array set kind {}
foreach path $files {
    set cell ""
    foreach {match group name} [regexp -all -inline $pattern [read_liberty_file $path]] {
        switch -- $group {
            cell {
                set cell $name
                if {![info exists kind($cell)]} {
                    set kind($cell) {}
                }
            }
            pin {
                if {$name in {SE SI}} {
                    dict set kind($cell) scan 1
                }
            }
            ff - ff_bank {
                dict set kind($cell) flop 1
                if {$group eq "ff_bank"} {
                    dict set kind($cell) multibit 1
                }
            }
            latch - statetable {
                dict set kind($cell) latch 1
            }
            clock_gating_integrated_cell {
                dict set kind($cell) clock_gate 1
            }
        }
    }
}

# APPLY THE RULES
set banned {}
set dont_use {}
set table {}
foreach cell [lsort [array names kind]] {
    set parts [split_name $cell]
    if {$parts eq {}} {
        puts stderr "cell_list: cannot read drive and threshold voltage from $cell"
        exit 1
    }
    lassign $parts function drive vt
    set flags $kind($cell)
    set sequential [expr {[dict exists $flags flop] || [dict exists $flags latch] || [dict exists $flags clock_gate]}]
    set clock_gate [dict exists $flags clock_gate]
    set latch [expr {[dict exists $flags latch] && !$clock_gate}]

    set ban ""
    if {$vt eq "SL" && $sequential} {
        set ban "SLVT sequential cell"
    } elseif {$latch} {
        set ban "standalone latch"
    } elseif {$function in {FA HA}} {
        set ban "full or half adder"
    } elseif {$function in {MAJ MAJI}} {
        set ban "majority gate"
    } elseif {[input_groups $function] >= 3} {
        set ban "AND-OR or OR-AND gate with [input_groups $function] input groups"
    } elseif {$drive < 1.0} {
        set ban "drive x$drive below x1"
    }

    # Flow choices, not the fab's ban. Scan flops come in only through the
    # scan swap, and clock gates only through the lse_clock_gate cell file.
    set avoid ""
    if {$ban eq ""} {
        if {$clock_gate} {
            set avoid "clock gate, placed by the lse_clock_gate cell file only"
        } elseif {[dict exists $flags multibit]} {
            set avoid "multi-bit flop"
        } elseif {[dict exists $flags flop] && [dict exists $flags scan]} {
            set avoid "scan flop, placed by the scan swap only"
        } elseif {[dict exists $flags flop] && [regexp {^DFF[HL]Q$} $function]} {
            set avoid "flop with a Q output, which has no scan twin"
        }
    }

    if {$ban ne ""} {
        lappend banned $cell
        lappend dont_use $cell
        lappend table [list $cell $vt banned $ban]
    } elseif {$avoid ne ""} {
        lappend dont_use $cell
        lappend table [list $cell $vt dont_use $avoid]
    } else {
        lappend table [list $cell $vt allowed ""]
    }
}

# WRITE THE LISTS
file mkdir $output_dir
foreach {name cells} [list banned.txt $banned dont_use.txt $dont_use] {
    set channel [open [file join $output_dir $name.tmp] w]
    puts -nonewline $channel [join $cells \n]\n
    close $channel
}
set channel [open [file join $output_dir cells.tsv.tmp] w]
puts $channel "cell\tvt\tstatus\treason"
foreach row $table {
    puts $channel [join $row \t]
}
close $channel
foreach name {banned.txt dont_use.txt cells.tsv} {
    file rename -force [file join $output_dir $name.tmp] [file join $output_dir $name]
}
puts "cell_list: [array size kind] cells in [llength $files] files, [llength $banned] banned, [llength $dont_use] don't-use"
