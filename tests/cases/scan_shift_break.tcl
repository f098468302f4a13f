read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# CHAIN 5 FROM THE LIST
# Names are kept as written, because the database names carry the
# backslashes before brackets too.
set members {}
set channel [open $::env(CHAINS_FILE)]
while {[gets $channel line] >= 0} {
    if {[regexp {^5 \d+ (\S+) \S+$} $line -> name]} {
        lappend members $name
    }
}
close $channel
if {[llength $members] < 102} {
    puts stderr "scan_shift_break: chain 5 has [llength $members] elements"
    exit 1
}

# BAD INPUT
# The SI pin of element 100 takes the net of element 99's SI, so element 99
# drops out of the shift path. The chain is one cycle shorter and its
# polarity flips, and the scan shift check must fail on it.
set skipped [$block findInst [lindex $members 99]]
set victim [$block findInst [lindex $members 100]]
if {$skipped eq "NULL" || $victim eq "NULL"} {
    puts stderr "scan_shift_break: chain 5 elements not in the database"
    exit 1
}
set net [[$skipped findITerm SI] getNet]
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $net
puts "scan_shift_break: SI of [$victim getName] moved to [$net getName], which bypasses [$skipped getName]"

write_db $::env(BROKEN_ODB)
