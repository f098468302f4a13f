set macro_power 1.8e-3 ;# W per SRAM macro
set default_activity 0.1
set default_duty 0.5

proc fail {message} {
    puts "ir_drop: FAIL $message"
    exit 1
}

proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# The points are a TOML array of \["layer", x, y\] in um. Anything else
# between the brackets stops the check rather than being skipped.
proc read_sources {file net} {
    set stream [open $file]
    set text [regsub -all -line {#.*$} [read $stream] ""]
    close $stream
    if {![regexp -indices "sources\\.$net\\s*=\\s*\\\[" $text match]} {
        fail "$file has no sources.$net"
    }
    set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    set entry "^\\s*\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]\\s*,?"
    set rest [string range $text [expr {[lindex $match 1] + 1}] end]
    set points {}
    while {[regexp $entry $rest whole layer x y]} {
        lappend points [list $layer $x $y]
        set rest [string range $rest [string length $whole] end]
    }
    if {![regexp {^\s*\]} $rest]} {
        fail "cannot parse sources.$net in $file near '[string range [string trim $rest] 0 40]'"
    }
    if {[llength $points] == 0} {
        fail "sources.$net in $file is empty"
    }
    return $points
}

proc liberty_voltage {file} {
    set stream [open $file rb]
    if {[file extension $file] eq ".gz"} {
        zlib push gunzip $stream
    }
    set text [read $stream 100000]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
        fail "no nom_voltage in $file"
    }
    return $volts
}

if {[catch {

set odb_file [input IR_ODB]
set sources_file [input IR_SOURCES]
set limit_pct [input IR_LIMIT_PCT 3]
set out_dir [input IR_OUT]
set spef_file [input IR_SPEF none]
set activity_file [input IR_ACTIVITY none]
foreach file [list $odb_file $sources_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out_dir

# TYPICAL CORNER
# Standard cells come first, because the first Liberty read sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]]
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
set supply [liberty_voltage [lindex $cell_libs 0]]
foreach lib [concat $cell_libs $macro_libs] {
    if {[liberty_voltage $lib] != $supply} {
        fail "$lib has nom_voltage [liberty_voltage $lib], not $supply V"
    }
}
puts "ir_drop: supply $supply V (nom_voltage of the TT Liberty)"

read_db $odb_file
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints lse_func.sdc]

# PARASITICS
if {$spef_file ne "none"} {
    if {![file readable $spef_file]} {
        fail "cannot read $spef_file"
    }
    read_spef $spef_file
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        puts "ir_drop: $unannotated nets without parasitics after $spef_file"
    } else {
        puts $annotation
    }
} else {
    puts "ir_drop: no SPEF, switching power from pin loads only"
}

# ACTIVITY
# The sign-off activity file fills an array in ::so and then applies it
# itself, so the namespace must exist before the file is sourced.
if {$activity_file ne "none"} {
    if {![file readable $activity_file]} {
        fail "cannot read $activity_file"
    }
    namespace eval ::so {}
    source $activity_file
    puts "ir_drop: activity from $activity_file"
} else {
    set_power_activity -global -activity $default_activity -duty $default_duty
    puts "ir_drop: no activity file, default -activity $default_activity -duty $default_duty on every net"
}

# POWER
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total [lindex $design 3]
set macro_liberty [lindex $design 19]
set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "no fakeram instance in $odb_file"
}
foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
}
set analysed [expr {$total - $macro_liberty + [llength $macros] * $macro_power}]
sta::redirect_file_begin $out_dir/power.rpt
report_power
sta::redirect_file_end
puts [format "ir_drop: power %.3f mW from STA (macros %.3f mW), %.3f mW analysed with %d macros at %.1f mW" \
    [expr {$total * 1e3}] [expr {$macro_liberty * 1e3}] [expr {$analysed * 1e3}] \
    [llength $macros] [expr {$macro_power * 1e3}]]

# GRID RESISTANCE
# The kit sets no resistance above M7 (PSM-0021). M8 and M9 take the RESOVER
# values of the kit's extraction rules at their minimum width of 0.04 um.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# ANALYSIS
set failed 0
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        fail "no net $net"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts

    # Each feed point must sit on a strap of its own net. The source is a
    # square as wide as that strap.
    set vsrc $out_dir/$net.vsrc
    set stream [open $vsrc w]
    set dbu [$block getDbUnitsPerMicron]
    foreach point [read_sources $sources_file $net] {
        lassign $point layer x y
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set width 0
        foreach wire [$db_net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                    set width [expr {min([$box getDX], [$box getDY])}]
                    break
                }
            }
            if {$width > 0} break
        }
        if {$width == 0} {
            close $stream
            fail "$net feed point ($x, $y) lies on no $layer strap of $net"
        }
        puts $stream [format "%.4f,%.4f,%.4f,%.4f" $x $y [expr {double($width) / $dbu}] $volts]
    }
    close $stream

    set voltage_file $out_dir/$net.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltage_file

    # WORST DROP
    if {![file readable $voltage_file]} {
        fail "analyze_power_grid wrote no voltages for $net"
    }
    set stream [open $voltage_file]
    gets $stream
    set worst -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst pin layer x y voltage
        if {![string is double -strict $voltage]} {
            close $stream
            fail "bad line in $voltage_file: $line"
        }
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $stream
    if {$worst < 0} {
        fail "analyze_power_grid gave no instance voltages for $net"
    }
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "ir_drop: %s %s worst drop %.2f mV (%.2f%% of %.3f V, limit %s%%) at %s" \
        $verdict $net [expr {$worst * 1e3}] $pct $supply $limit_pct $where]
}

if {$failed} {
    exit 1
}
puts "ir_drop: PASS"

} message]} {
    fail "cannot measure: $message"
}
exit 0
