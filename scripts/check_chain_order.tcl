# Usage: CHAIN_ODB=db CHAIN_FILE=scan_chains.txt openroad -no_init -exit scripts/check_chain_order.tcl
source [file dirname [info script]]/../flow/scan.tcl

proc fail_run {message} {
    puts "check_chain_order: FAIL $message"
    exit 1
}

if {[catch {read_db $::env(CHAIN_ODB)} message]} {
    fail_run "cannot read $::env(CHAIN_ODB): $message"
}
set block [ord::get_db_block]

# CHAIN FILE
if {[catch {open $::env(CHAIN_FILE)} channel]} {
    fail_run "cannot read $::env(CHAIN_FILE)"
}
set listed [dict create]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || ![string is integer [lindex $fields 0]]} {
        close $channel
        fail_run "$::env(CHAIN_FILE) line $line_number cannot be read: $line"
    }
    dict lappend listed [lindex $fields 0] [lindex $fields 2]
}
close $channel
if {[dict size $listed] == 0} {
    fail_run "$::env(CHAIN_FILE) lists no chain"
}

# TRACE
# From each scan_in port through buffers to the next SI pin, or to the D pin
# of a lockup latch, and on from that element's output.
proc next_elements {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [regexp {^DFFLQN} $master])} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set failures 0
set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [port_bit $block scan_in $chain]
    if {$port eq "NULL" || $port eq ""} {
        fail_run "no port scan_in\[$chain\]"
    }
    set traced {}
    set net [$port getNet]
    while {$net ne "NULL"} {
        set elements [next_elements $net]
        if {[llength $elements] == 0} {
            break
        }
        if {[llength $elements] > 1} {
            puts "FAIL chain $chain: element [llength $traced] fans out to [llength $elements] scan inputs"
            incr failures
            break
        }
        set element [lindex $elements 0]
        lappend traced [$element getName]
        if {[llength $traced] > 100000} {
            fail_run "chain $chain does not end"
        }
        set net [[$element findITerm QN] getNet]
    }
    set expected [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    set names $expected
    if {$traced eq $names} {
        puts "PASS chain $chain: [llength $traced] elements in the listed order"
        continue
    }
    set position 0
    while {$position < [llength $traced] && [lindex $traced $position] eq [lindex $names $position]} {
        incr position
    }
    puts "FAIL chain $chain: traced [llength $traced] elements, listed [llength $names], first difference at $position"
    incr failures
}
if {$failures > 0} {
    puts "check_chain_order: FAIL $failures of $chain_count chains"
    exit 1
}
puts "check_chain_order: PASS $chain_count chains in the order of $::env(CHAIN_FILE)"
