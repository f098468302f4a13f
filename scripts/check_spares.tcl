# SPARE MIX
# Kind, master and count of the cells of one group. The tie-low cell is
# named without an index and drives every input of its group.
set mix {
    inv    INVx1_ASAP7_75t_L   2
    buf    BUFx2_ASAP7_75t_L   2
    nand2  NAND2x1_ASAP7_75t_L 2
    nor2   NOR2x1_ASAP7_75t_L  2
    and2   AND2x2_ASAP7_75t_L  1
    or2    OR2x2_ASAP7_75t_L   1
    and4   AND4x1_ASAP7_75t_L  1
    or4    OR4x1_ASAP7_75t_L   1
    aoi21  AOI21x1_ASAP7_75t_L 1
    oai21  OAI21x1_ASAP7_75t_L 1
    ao22   AO22x1_ASAP7_75t_L  1
    xor2   XOR2x1_ASAP7_75t_L  1
    nand3  NAND3x1_ASAP7_75t_L 1
    nor3   NOR3x1_ASAP7_75t_L  1
    sdff   SDFHx1_ASAP7_75t_L  2
}
set tie_master TIELOx1_ASAP7_75t_L
set tie_pin L

# INPUTS
proc cannot {reason} {
    puts "check_spares: FAIL cannot $reason"
    exit 1
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {$database eq "" || ![file readable $database]} {
    cannot "read the database '$database'"
}
set expected [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : ""}]
if {![string is integer -strict $expected] || $expected < 0 || $expected > 99} {
    cannot "run without SPARE_GROUPS as a group count of 0 to 99 (given '$expected')"
}
set reach_um [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 25}]
if {![string is double -strict $reach_um] || $reach_um <= 0} {
    cannot "use SPARE_REACH_UM '$reach_um' as a distance in um"
}
if {[catch {read_db $database} message]} {
    cannot "read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} {
    cannot "find a block in $database"
}
set dbu [expr {double([$block getDefUnits])}]
set reach [expr {round($reach_um * $dbu)}]
puts "check_spares: $database, $expected groups expected, reach $reach_um um"

set failures 0
set items 0
proc result {name passed detail} {
    global failures items
    incr items
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc shorten {problems {limit 5}} {
    set shown [join [lrange $problems 0 [expr {$limit - 1}]] "; "]
    if {[llength $problems] > $limit} {
        append shown "; [expr {[llength $problems] - $limit}] more"
    }
    return $shown
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / $dbu}]]
}

proc is_input {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}]
}

proc is_output {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}}]
}

# INSTANCES
# Masters are classified once, because a routed database holds several hundred
# thousand fill cells and each call into the database costs time.
set logic_master [dict create]
set spares {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $logic_master $master]} {
        set type [$master getType]
        dict set logic_master $master [expr {[$master isCore] && ![$master isBlock] && ![$master isFiller]
            && $type ne "CORE_WELLTAP" && ![string match ENDCAP* $type] && ![string match DECAP* [$master getName]]}]
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } elseif {[dict get $logic_master $master]} {
        lappend logic $inst
    }
}

# Members of a group are kept by group number and slot, the slot being
# KIND_I or tielo.
set counts [dict create]
foreach {kind master count} $mix {
    dict set counts $kind $count
}
set groups [dict create]
set misnamed {}
set misnamed_cells {}
foreach inst $spares {
    set name [$inst getName]
    if {[regexp {^spare_g(\d\d)_(?:([a-z0-9]+)_([1-9]\d*)|tielo)$} $name -> number kind index]
            && $number ne "00" && ($kind eq "" || ([dict exists $counts $kind] && $index <= [dict get $counts $kind]))} {
        set slot [expr {$kind eq "" ? "tielo" : "${kind}_$index"}]
        dict set groups [scan $number %d] $slot $inst
    } else {
        lappend misnamed $name
        lappend misnamed_cells $inst
    }
}
set present [lsort -integer [dict keys $groups]]

# FIGURES
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "figures    %d groups, %d spare cells with ties, %.3f um2" [llength $present] [llength $spares] $area]

# GROUPS
set problems {}
for {set number 1} {$number <= $expected} {incr number} {
    if {$number ni $present} {
        lappend problems [format "group %02d missing" $number]
    }
}
foreach number $present {
    set prefix [format spare_g%02d $number]
    if {$number > $expected} {
        lappend problems "$prefix beyond the $expected groups expected"
    }
    set members [dict get $groups $number]
    set missing {}
    foreach {kind master count} [concat $mix [list tielo $tie_master 1]] {
        for {set index 1} {$index <= $count} {incr index} {
            set slot [expr {$kind eq "tielo" ? "tielo" : "${kind}_$index"}]
            if {![dict exists $members $slot]} {
                lappend missing ${prefix}_$slot
            } elseif {[set actual [[[dict get $members $slot] getMaster] getName]] ne $master} {
                lappend problems "${prefix}_$slot is $actual, expected $master"
            }
        }
    }
    if {[llength $missing] > 0} {
        lappend problems "$prefix lacks [shorten $missing 3]"
    }
}
foreach name $misnamed {
    lappend problems "$name fits no slot of the naming"
}
set spare_count [tcl::mathop::+ {*}[dict values $counts]]
result groups [expr {[llength $problems] == 0}] [expr {[llength $problems] > 0
    ? "[llength $present] groups, $expected expected: [shorten $problems 10]"
    : "$expected groups of $spare_count spare cells and a tie-low cell"}]

# USED SPARES
# A spare is used once its output is connected or one of its inputs is on a
# net other than its group's tie net. A floating input is no sign of use, so
# that an unused spare with one fails the ties item. A used gate may keep an
# input on the tie net, as a 3-input gate wired as a 2-input one does, so
# such inputs are listed but pass.
set tie_net [dict create]
foreach number $present {
    dict set tie_net $number [$block findNet [format spare_g%02d_tie $number]]
}
set used {}
set unused {}
set idle [dict create]
set used_groups [dict create]
set kept {}
set problems {}
foreach number $present {
    set tie [dict get $tie_net $number]
    foreach {slot inst} [dict get $groups $number] {
        if {$slot eq "tielo"} {
            continue
        }
        set wiring {}
        set connected 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[is_input $iterm]} {
                if {$net ne "NULL" && $net ne $tie} {
                    set connected 1
                }
            } elseif {[is_output $iterm]} {
                if {$net ne "NULL"} {
                    set connected 1
                }
            } else {
                continue
            }
            lappend wiring [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
        }
        if {!$connected} {
            lappend unused $inst
            dict set idle $inst $number
            continue
        }
        lappend used $inst
        dict lappend used_groups $number $inst
        puts [format "used       %s %s group %02d: %s" [$inst getName] [[$inst getMaster] getName] $number [join $wiring " "]]
        foreach iterm [$inst getITerms] {
            if {![is_input $iterm]} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm getNet] eq "NULL"} {
                lappend problems $pin
            } elseif {[$iterm getNet] eq $tie} {
                lappend kept $pin
            }
        }
    }
}
if {[llength $used] == 0} {
    set detail "no spare used"
} else {
    set shares [lmap number [dict keys $used_groups] {
        format "spare_g%02d %d" $number [llength [dict get $used_groups $number]]
    }]
    set detail "[llength $used] spares used in [dict size $used_groups] groups ([join $shares {, }])"
    if {[llength $kept] > 0} {
        append detail ", inputs left on the tie net: [join $kept {, }]"
    }
}
if {[llength $problems] > 0} {
    append detail ", inputs floating: [shorten $problems]"
}
result used [expr {[llength $problems] == 0}] $detail

# TIES
# A tie net may carry the tie-low output and signal inputs of its own group
# only. Scan and clock pins of the flip-flops are inputs like any other.
set problems {}
set tied 0
set tie_nets {}
foreach number $present {
    set prefix [format spare_g%02d $number]
    set members [dict get $groups $number]
    set net [dict get $tie_net $number]
    if {$net eq "NULL" || $net eq ""} {
        lappend problems "${prefix}_tie missing"
        continue
    }
    lappend tie_nets $net
    set tielo [expr {[dict exists $members tielo] ? [dict get $members tielo] : ""}]
    if {$tielo eq "" || [set driver [$tielo findITerm $tie_pin]] eq "NULL" || [$driver getNet] ne $net} {
        lappend problems "${prefix}_tie not driven by ${prefix}_tielo/$tie_pin"
    }
    foreach bterm [$net getBTerms] {
        lappend problems "${prefix}_tie reaches port [$bterm getName]"
    }
    set inside [dict create]
    foreach {slot inst} $members {
        dict set inside [$inst getName] $slot
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $inside [$inst getName]]} {
            lappend problems "${prefix}_tie reaches $pin outside its group"
        } elseif {[dict get $inside [$inst getName]] eq "tielo"} {
            if {[[$iterm getMTerm] getName] ne $tie_pin} {
                lappend problems "${prefix}_tie reaches $pin"
            }
        } elseif {![is_input $iterm]} {
            lappend problems "${prefix}_tie reaches output $pin"
        } else {
            incr tied
        }
    }
    foreach {slot inst} $members {
        if {![dict exists $idle $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[is_input $iterm] && [$iterm getNet] ne $net} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on ${prefix}_tie"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && $net ni $tie_nets} {
        lappend problems "[$net getName] belongs to no group"
    }
}
result ties [expr {[llength $problems] == 0}] [expr {[llength $problems] > 0
    ? [shorten $problems 10]
    : "[llength $tie_nets] tie nets on their tie-low outputs, $tied inputs of their own groups only, every input of the [llength $unused] unused spares tied"}]

# OUTPUTS
# Every output of a used spare must reach another pin or a port, since an
# output on a net of its own is open all the same.
set problems {}
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {![is_output $iterm]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
            lappend problems "used [$inst getName]/[[$iterm getMTerm] getName] open"
        }
    }
}
foreach inst $misnamed_cells {
    foreach iterm [$inst getITerms] {
        if {[is_output $iterm] && [$iterm getNet] ne "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
        }
    }
}
result outputs [expr {[llength $problems] == 0}] [expr {[llength $problems] > 0
    ? [shorten $problems]
    : "[llength $unused] unused spares with open outputs, [llength $used] used ones driving logic"}]

# DONT TOUCH
set problems {}
foreach object [concat $spares $tie_nets] {
    if {![$object isDoNotTouch]} {
        lappend problems [$object getName]
    }
}
result dont_touch [expr {[llength $problems] == 0}] [expr {[llength $problems] > 0
    ? "not set on [llength $problems] of [expr {[llength $spares] + [llength $tie_nets]}] spare cells and tie nets: [shorten $problems]"
    : "set on [llength $spares] spare cells and [llength $tie_nets] tie nets"}]

# PLACEMENT
set problems {}
foreach inst $spares {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend problems "[$inst getName] [$inst getPlacementStatus]"
    }
}
result placement [expr {[llength $problems] == 0}] [expr {[llength $problems] > 0
    ? "[llength $problems] of [llength $spares] spare cells not placed: [shorten $problems]"
    : "[llength $spares] spare cells placed"}]

# REACH
# The rule is judged on the spares left: a group counts while it holds an
# unused cell, and its reach is measured to its unused cells and its tie
# cell. A group that has lost every cell of a kind is named with the kinds,
# since a later fix can no longer find them there. Used spares are logic
# cells like any other.
set lost {}
set counted {}
foreach number $present {
    set members [dict get $groups $number]
    set missing {}
    foreach {kind master count} $mix {
        set left 0
        for {set index 1} {$index <= $count} {incr index} {
            if {[dict exists $members ${kind}_$index] && [dict exists $idle [dict get $members ${kind}_$index]]} {
                incr left
            }
        }
        if {$left == 0} {
            lappend missing $kind
        }
    }
    if {[llength $missing] > 0} {
        lappend lost [format "spare_g%02d without %s" $number [join $missing {, }]]
    }
    if {[llength $missing] < [llength $mix] / 3} {
        lappend counted $number
    }
}

# The farthest cell of a group from a point follows from the extremes of
# x+y and x-y over the group, so each group is reduced to four numbers.
set bounds {}
foreach number $counted {
    set sums {}
    set differences {}
    foreach {slot inst} [dict get $groups $number] {
        if {$slot ne "tielo" && ![dict exists $idle $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    lappend bounds [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]
}

# A cell's search stops at a group within reach that is no farther than the
# worst cell so far, because the cell can then be neither out of reach nor
# the worst. The group nearest to the previous cell is tried first, because
# it is often within reach of the next cell as well.
set logic [concat $logic $used]
set worst -1
set worst_name ""
set far {}
set previous {}
foreach inst $logic {
    lassign [$inst getLocation] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set nearest -1
    foreach {sum_min sum_max difference_min difference_max} [concat $previous $bounds] {
        set distance [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set previous [list $sum_min $sum_max $difference_min $difference_max]
            if {$nearest <= $reach && $nearest <= $worst} {
                break
            }
        }
    }
    if {$nearest < 0 || $nearest > $reach} {
        lappend far [list $nearest [$inst getName]]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}

set cells [llength $logic]
set detail "$cells logic cells ([llength $used] used spares), [llength $counted] of [llength $present] groups counted"
if {[llength $lost] > 0} {
    append detail " ([join $lost {; }])"
}
if {[llength $bounds] == 0} {
    append detail ", no group to reach"
} elseif {$cells > 0} {
    append detail ", worst [um $worst] um at $worst_name"
}
if {[llength $far] > 0} {
    set names [lmap item [lrange [lsort -integer -decreasing -index 0 $far] 0 4] {lindex $item 1}]
    append detail ", [llength $far] beyond $reach_um um: [join $names {, }]"
} elseif {$cells > 0} {
    append detail ", within $reach_um um of a group"
}
result rule [expr {[llength $far] == 0}] $detail

if {$failures > 0} {
    puts "check_spares: FAIL $failures of $items checks"
    exit 1
}
puts "check_spares: PASS $items checks"
