source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/routed.tcl

set out_dir $::env(ECO1_DIR)
file mkdir $out_dir
file delete $out_dir/checksums.txt
set start_time [clock seconds]
set flow_dir [file normalize [file dirname [info script]]]

# START DATABASE
# The 1.0.1 database before fill. Its nets keep their routed guides where
# their pins stay as they are.
read_db $::env(ECO1_START)/lse.odb
read_corner_views
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
puts "eco1: [apply_dont_use $::env(DONT_USE_FILE)] cells set dont_use"
design_checksum $out_dir start

proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $pins]
}

set routed_guides [dict create]
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
    if {[$net getWire] ne "NULL"} {
        dict set routed_guides [$net getName] [guide_list $net]
    }
}
set footprints [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set footprints [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
    dict set places [$inst getName] [$inst getLocation]
}

# START EXTRACTION
# In a session of its own, because extraction reorders the wires of the
# database that it runs on (run e1).
source $platform_dir/setRC.tcl
proc extract_database {database spef} {
    global out_dir platform_dir flow_dir
    set script $out_dir/extract.tcl
    set channel [open $script w]
    puts $channel "source $flow_dir/backend.tcl"
    puts $channel "read_db $database"
    puts $channel "read_corner_views"
    puts $channel "source $platform_dir/setRC.tcl"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $channel "write_spef $spef"
    close $channel
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(THREADS) \
        -log $out_dir/extract.log -exit $script >@ stdout 2>@ stderr
}
# The start's SPEF names the cells and nets that the edit removes or
# renames (STA-1648, STA-1650), and its port nets lose inner nodes as in the routed repair
# (STA-1652). Both are expected here, and the stage's log check looks for
# missing SDC objects only.
suppress_message STA 1652
suppress_message STA 1648
suppress_message STA 1650
extract_database $::env(ECO1_START)/lse.odb $out_dir/start.spef
set before [dict create func [mode_slack func $out_dir/start.spef] shift [mode_slack shift $out_dir/start.spef]]

# NEW NETLIST
# The patched RTL through the release's synthesis. Its registers carry the
# RTL's names, which the database's registers share, so the cones below are
# copied gate by gate up to registers and ports.
proc read_netlist {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set cells [dict create]
    set drivers [dict create]
    set pattern {\n\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\(([^;]*?)\);}
    foreach {match master name body} [regexp -all -inline $pattern $text] {
        if {$master in {module input output wire assign}} {
            continue
        }
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "eco1: no master $master for $name"
        }
        set pins {}
        foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)} $body] {
            set net [string trim $net]
            lappend pins $pin $net
            if {[[$db_master findMTerm $pin] getIoType] eq "OUTPUT"} {
                dict set drivers $net [list $name $pin]
            }
        }
        dict set cells $name [list $master $pins]
    }
    return [list $cells $drivers]
}
lassign [read_netlist $::env(ECO1_NETLIST)] new_cells new_drivers
puts "eco1: [dict size $new_cells] cells in the new netlist"

# Verilog names escape a name with brackets, the database its brackets.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [regsub {^\\} $name {}]]
}

proc sequential {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master]
}

# EDIT RECORD
# Every cell made or removed, and every net whose pins change.
set added_cells {}
set removed_cells {}
set touched_nets [dict create]
set serial 0

proc new_net {} {
    global block serial
    incr serial
    return [odb::dbNet_create $block eco1_net_$serial]
}

proc new_cell {master {name ""}} {
    global block serial added_cells
    if {$name eq ""} {
        incr serial
        set name eco1_cell_$serial
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot make $name ($master)"
    }
    lappend added_cells $name
    return $inst
}

proc attach {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}

proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the database"
    }
    return $inst
}

# An input port's net in the database, past the buffers that the flow put
# in front of its logic, so that new loads share the port's hold buffers.
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco1: no port $port"
    }
    set net [$bterm getNet]
    while {1} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            break
        }
        set inst [[lindex $iterms 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# NEW REGISTERS
# Each new register takes the clock and scan-enable nets of a sibling in
# the database, on the same clock net in the new netlist, and follows it in
# its scan chain.
set siblings {
    fabric_drop_empty                      {\u_ahb_regs.write_phase}
    {\u_cfg_cdc.held_config[9]}            {\u_cfg_cdc.held_config[8]}
    core_drop_empty                        {\core_layer_enable[2]}
    {\u_bank_ctrl.g_copy[0].drop_empty}    {\bank_layer_enable[2]}
    {\u_bank_ctrl.g_copy[1].drop_empty}    {\bank_layer_enable[5]}
    {\u_read.u_cutter.drop_empty}          {\u_read.u_cutter.layer_enable[2]}
}
set new_registers [dict keys $siblings]

# Registers of the new netlist that the database lacks: exactly the list.
set missing {}
dict for {name cell} $new_cells {
    if {[sequential [lindex $cell 0]] && ![regexp {^fakeram} [lindex $cell 0]]
            && [$block findInst [db_name $name]] eq "NULL"} {
        lappend missing $name
    }
}
puts "eco1: registers of the new netlist missing from the database: $missing"

# The one register that synthesis named after the cutter's signal, where
# release 1.0 named it after a packer's port, is no new register.
set renamed {{\u_read.u_cutter.send}}
if {[lsort $missing] ne [lsort [concat $new_registers $renamed]]} {
    error "eco1: new registers [lsort $missing], expected [lsort [concat $new_registers $renamed]]"
}

# The register that synthesis named after the cutter's signal, where
# release 1.0 named it after a packer's port, takes the new name, so that
# equivalence pairs it. It is the only register that drives a
# descriptor_send pin of the old netlist.
set send [lindex [lmap inst [$block getInsts] {
    expr {[regexp {^u_read\.g_refinement\\\[\d+\\\]\.u_packer\.descriptor_send$} [$inst getName]] ? $inst : [continue]}
}] 0]
if {$send eq ""} {
    error "eco1: no descriptor_send register in the database"
}
set send_old_name [$send getName]
$send rename [db_name [lindex $renamed 0]]
lappend removed_cells $send_old_name
lappend added_cells [$send getName]
puts "eco1: $send_old_name renamed [$send getName]"

set chains_in [open $::env(ECO1_CHAINS)]
set chain_lines [split [string trim [read $chains_in]] \n]
close $chains_in
set chain_header [lindex $chain_lines 0]
set chain_rows [lmap line [lrange $chain_lines 1 end] {
    lassign [split $line] chain position name clock
    join [list $chain $position [expr {$name eq $send_old_name ? [$send getName] : $name}] $clock]
}]

set register_master SDFHx1_ASAP7_75t_L
set register_output [dict create]
foreach name $new_registers {
    set sibling [dict get $siblings $name]
    lassign [dict get $new_cells $name] master pins
    lassign [dict get $new_cells $sibling] sibling_master sibling_pins
    if {[dict get $pins CLK] ne [dict get $sibling_pins CLK]} {
        error "eco1: $name and $sibling have different clocks in the new netlist"
    }
    set anchor [db_inst [db_name $sibling]]
    set register [new_cell $register_master [db_name $name]]
    attach [$register findITerm CLK] [[$anchor findITerm CLK] getNet]
    attach [$register findITerm SE] [[$anchor findITerm SE] getNet]
    set output [new_net]
    attach [$register findITerm QN] $output
    dict set register_output [db_name $name] $output
    $register setLocation {*}[$anchor getLocation]
    $register setPlacementStatus PLACED

    # Scan: in after the sibling, in front of the sibling's successor.
    set row [lsearch -index 2 -exact [lmap line $chain_rows {split $line}] [db_name $sibling]]
    lassign [split [lindex $chain_rows $row]] chain position anchor_name clock
    set next [split [lindex $chain_rows [expr {$row + 1}]]]
    if {$row < 0 || [lindex $next 0] ne $chain || [lindex $next 3] ne $clock} {
        error "eco1: $sibling is last in chain $chain or not followed in its clock"
    }
    set next_si [[db_inst [lindex $next 2]] findITerm SI]
    attach [$register findITerm SI] [$next_si getNet]
    attach $next_si $output
    set chain_rows [linsert $chain_rows [expr {$row + 1}] [join [list $chain x [db_name $name] $clock]]]
    puts "eco1: $name on [[[$anchor findITerm CLK] getNet] getName] beside $sibling, chain $chain after position $position"
}

# Positions are numbered again along each chain.
set chains_out [open $out_dir/scan_chains.txt w]
puts $chains_out $chain_header
set position [dict create]
foreach line $chain_rows {
    lassign [split $line] chain - name clock
    dict incr position $chain
    puts $chains_out [join [list $chain [expr {[dict get $position $chain] - 1}] $name $clock]]
}
close $chains_out

# CONES
# A net of the new netlist maps to the output of the database's register
# or macro of the same name, to an input port's net, or else to a copy of
# its driving gate, made once.
set copies [dict create]
proc copy_net {net} {
    global new_cells new_drivers copies register_output
    if {[dict exists $copies $net]} {
        return [dict get $copies $net]
    }
    if {![dict exists $new_drivers $net]} {
        set result [port_net $net]
    } else {
        lassign [dict get $new_drivers $net] driver pin
        lassign [dict get $new_cells $driver] master pins
        if {[regexp {^BUF} $master]} {
            # Buffers of the new netlist are left to repair.
            set result [copy_net [dict get $pins A]]
        } elseif {[sequential $master]} {
            set name [db_name $driver]
            if {[dict exists $register_output $name]} {
                set result [dict get $register_output $name]
            } else {
                set result [[[db_inst $name] findITerm $pin] getNet]
            }
        } else {
            set inputs [dict create]
            dict for {input input_net} $pins {
                if {$input ne $pin} {
                    dict set inputs $input [copy_net $input_net]
                }
            }
            set result [matching_gate $master $pin $inputs]
            if {$result eq ""} {
                set gate [new_cell $master]
                set result [new_net]
                dict for {input input_net} $inputs {
                    attach [$gate findITerm $input] $input_net
                }
                attach [$gate findITerm $pin] $result
            }
        }
    }
    dict set copies $net $result
    return $result
}

# A gate of the database of the same function on the same input nets
# serves instead of a copy. Sizes and threshold voltages share pin names.
proc cell_function {master} {
    return [regsub {x[0-9p]+(DC)?_ASAP7_75t_(R|L|SL)$} $master {}]
}

proc matching_gate {master pin inputs} {
    set function [cell_function $master]
    set first [lindex [dict values $inputs] 0]
    foreach iterm [$first getITerms] {
        set inst [$iterm getInst]
        if {[cell_function [[$inst getMaster] getName]] ne $function} {
            continue
        }
        set same 1
        dict for {input net} $inputs {
            set candidate [$inst findITerm $input]
            if {$candidate eq "NULL" || [$candidate getNet] ne $net} {
                set same 0
                break
            }
        }
        set output [$inst findITerm $pin]
        if {$same && $output ne "NULL" && [$output getNet] ne "NULL"} {
            incr ::reused
            return [$output getNet]
        }
    }
    return ""
}
set reused 0

proc copy_cone {name pin} {
    set count [llength $::added_cells]
    lassign [dict get $::new_cells $name] master pins
    attach [[db_inst [db_name $name]] findITerm $pin] [copy_net [dict get $pins $pin]]
    puts "eco1: $name/$pin, [expr {[llength $::added_cells] - $count}] cells"
}

# The new registers' inputs.
foreach name $new_registers {
    copy_cone $name D
}

# Registers whose next state reads the address decode (CTRL is mapped now)
# or the configuration write (CTRL is part of the configuration).
foreach name {{\u_ahb_regs.error_first} {\u_ahb_regs.read_phase} {\u_ahb_regs.write_phase}
        {\u_cfg_cdc.resend} config_pending} {
    copy_cone $name D
}

# READ DATA
# Bit 0 of the read mux stays, since 0x02C read 0 in release 1.0, and
# CTRL.DROP_EMPTY is ORed in behind it for a read at 0x02C. Register
# outputs are QN, so the address match 1011 is qn[3:0] = 0100.
proc register_qn {name} {
    return [[[db_inst $name] findITerm QN] getNet]
}

proc gate {master inputs} {
    set cell [new_cell $master]
    foreach {pin net} $inputs {
        attach [$cell findITerm $pin] $net
    }
    set output [new_net]
    attach [$cell findITerm Y] $output
    return $output
}

set address_low [gate NOR3x1_ASAP7_75t_R [list A [register_qn {u_ahb_regs.phase_register\[3\]}] \
    B [register_qn {u_ahb_regs.phase_register\[1\]}] C [register_qn {u_ahb_regs.phase_register\[0\]}]]]
set read_set [gate NOR2x1_ASAP7_75t_R [list A [register_qn u_ahb_regs.read_phase] \
    B [dict get $register_output fabric_drop_empty]]]
set ctrl_read [gate AND3x1_ASAP7_75t_R [list A $address_low B [register_qn {u_ahb_regs.phase_register\[2\]}] C $read_set]]
set port_driver [[lindex [[[$block findBTerm {ahb_hrdata[0]}] getNet] getITerms] 0] getInst]
set mux_output [[$port_driver findITerm A] getNet]
set read_data [new_cell OR2x2_ASAP7_75t_R]
attach [$read_data findITerm A] $mux_output
attach [$read_data findITerm B] $ctrl_read
attach [$port_driver findITerm A] [new_net]
attach [$read_data findITerm Y] [[$port_driver findITerm A] getNet]
puts "eco1: [llength $added_cells] cells after the register inputs, decode and read data, $reused gates of the database reused"

# DESCRIPTOR SEND
# A refinement descriptor is sent when the layer was sending and either a
# plane fits or DROP_EMPTY is clear. Release 1.0.1's netlist has no net for
# the OR of the fit bits: synthesis merged it into the enables that read
# it. The OR is therefore built from the fit registers' outputs (QN, so an
# AND of them is the NOR of the fits), ahead of one OAI21 that drives every
# functional load of the send register. Its scan successor stays on QN.
set fits [lmap inst [$block getInsts] {
    expr {[regexp {^u_read\.u_cutter\.(fit|cut_end)\\\[\d+\\\]$} [$inst getName]]
        && [sequential [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $fits] != 15} {
    error "eco1: [llength $fits] fit registers, 15 expected"
}
set send_net [[$send findITerm QN] getNet]
# The fit registers' outputs are slow (QN, with scan and cutter loads), and
# the path from them into the FIFO clock-gate enables is the edit's
# critical one, so the tree and the gates are strong LVT cells. The send register's inverted
# loads get the inverted gate, and the loads of the inverters on its output
# get the true gate directly, one stage shorter.
set groups {}
for {set first 0} {$first < 15} {incr first 5} {
    lappend groups [gate AND5x2_ASAP7_75t_L [concat {*}[lmap input {A B C D E} fit [lrange $fits $first [expr {$first + 4}]] {
        list $input [[$fit findITerm QN] getNet]
    }]]]
}
set any_fit_net [gate NAND3x2_ASAP7_75t_L [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2]]]
set send_true_net [gate INVx1_ASAP7_75t_L [list A $send_net]]
set drop_net [dict get $register_output {u_read.u_cutter.drop_empty}]
set send_gate_net [new_net]
set send_true_gate_net [new_net]
set moved 0
foreach iterm [$send_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $send || [$iterm getNet] ne $send_net || [[$iterm getMTerm] getName] eq "SI"
            || [lsearch -exact $added_cells [$inst getName]] >= 0} {
        continue
    }
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                attach $load $send_true_gate_net
                incr moved
            }
        }
    } else {
        attach $iterm $send_gate_net
        incr moved
    }
}
set send_gate [new_cell OAI21x1_ASAP7_75t_L]
foreach {pin net} [list A1 $any_fit_net A2 $drop_net B $send_true_net Y $send_gate_net] {
    attach [$send_gate findITerm $pin] $net
}
set send_true_gate [new_cell OA21x2_ASAP7_75t_L]
foreach {pin net} [list A1 $any_fit_net A2 $drop_net B $send_true_net Y $send_true_gate_net] {
    attach [$send_true_gate findITerm $pin] $net
}

# The send register holds its value between cuts through a buffer that
# also drives descriptor loads. The gates of its own input cone that now
# read the new gate, past buffers, go back to the register's output.
proc input_cone {iterm} {
    set cone [dict create]
    set pending [list [$iterm getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $cone [$inst getName]] || [sequential [[$inst getMaster] getName]]} {
                continue
            }
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $cone
}

proc loads_past_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend loads {*}[loads_past_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set send_cone [input_cone [$send findITerm D]]
set feedback 0
foreach {gate_net register_net} [list $send_gate_net $send_net $send_true_gate_net $send_true_net] {
    foreach iterm [loads_past_buffers $gate_net] {
        if {[dict exists $send_cone [[$iterm getInst] getName]]} {
            attach $iterm $register_net
            incr feedback
        }
    }
}
if {$feedback != 1} {
    error "eco1: $feedback pins of the send register's input cone read the new gate, 1 expected"
}
puts "eco1: descriptor send gates on $moved loads of [$send getName], OR of [llength $fits] fit registers"

# DEAD LOGIC
# Gates that drove only the nets changed above, and that nothing reads any
# more, go, and so in turn do the gates that fed only them.
proc unread {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {![dict exists $::touched_nets [$net getName]]
                    || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
            incr outputs
        }
    }
    return [expr {$outputs > 0}]
}

set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [sequential [$master getName]] || [$master getType] ne "CORE" || ![unread $inst]} {
            continue
        }
        set name [$inst getName]
        if {[lsearch -exact $added_cells $name] >= 0} {
            error "eco1: new cell $name is unread"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched_nets [[$iterm getNet] getName] 1
            }
        }
        lappend removed_cells $name
        odb::dbInst_destroy $inst
        set swept 1
    }
}
set emptied 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco1: [llength $added_cells] cells added, [llength $removed_cells] removed, $emptied empty nets removed"
set channel [open $out_dir/edit.txt w]
puts $channel "# cells added by the edit"
puts $channel [join $added_cells \n]
puts $channel "# cells removed by the edit"
puts $channel [join $removed_cells \n]
close $channel
checkpoint edit
if {[info exists ::env(ECO1_EDIT_ONLY)]} {
    write_db $out_dir/edit.odb
    exit
}

# PLACEMENT OF THE NEW CELLS
# Each new gate starts at the middle of the placed cells it connects to,
# and the detailed placer then finds it a legal site with every other cell
# locked.
proc place_beside_loads {names} {
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach name $names {
            set inst [$block findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [$neighbour isPlaced]} {
                        lassign [$neighbour getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] > 0} {
                $inst setLocation [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}
proc tcl::mathfunc::avg {args} {
    return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}
set new_gates [lmap name $added_cells {expr {[[$block findInst $name] isPlaced] ? [continue] : $name}}]
place_beside_loads $new_gates

proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::footprints [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new_cells

# A new gate that reads the root of a buffer tree, a net whose start loads
# are all buffers (the core reset register's output, say), moves to the net
# of the tree's nearest buffer, so that the root keeps its load and wires.
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
                && [lsearch -exact $::added_cells [$inst getName]] < 0} {
            lappend nets {*}[buffer_tree [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
    }
    return inf
}

set regrafted 0
foreach name $added_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set other_loads 0
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load isInputSignal] && [lsearch -exact $added_cells [$load_inst getName]] < 0
                    && ![regexp {^BUF} [[$load_inst getMaster] getName]]} {
                incr other_loads
            }
        }
        set tree [buffer_tree $net]
        if {$other_loads > 0 || [llength $tree] == 1} {
            continue
        }
        set nearest [lindex [lsort -real -index 1 [lmap candidate $tree {list $candidate [driver_distance $candidate $x $y]}]] 0 0]
        if {$nearest ne $net} {
            attach $iterm $nearest
            incr regrafted
        }
    }
}
puts "eco1: $regrafted inputs of new cells moved into buffer trees"
checkpoint placement

# TIMING OF THE EDIT
# On the start database's extraction, with the new and changed nets on
# placement estimates, before any repair.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion_before.rpt
global_route -start_incremental
estimate_parasitics -placement
set edit [dict create func [mode_slack func $out_dir/start.spef] shift [mode_slack shift $out_dir/start.spef]]
load_mode func $out_dir/start.spef
sta::redirect_file_begin $out_dir/edit_paths.rpt
foreach inst [concat [lmap name $new_registers {db_inst [db_name $name]}] [list $send $send_gate $send_true_gate]] {
    set pin [get_pins -quiet "[$inst getName]/[expr {$inst in [list $send_gate $send_true_gate] ? "Y" : "QN"}]"]
    if {$pin eq ""} {
        error "eco1: no timing pin for [$inst getName]"
    }
    report_checks -through $pin -path_delay max -corner slow
}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast
sta::redirect_file_end

# REPAIR
# Setup repair sizes new cells only, with every start cell set dont_touch.
# Hold repair then inserts buffers ahead of the failing pins, which it
# cannot do at a dont_touch cell, and sizes nothing. Design-rule repair is
# left out, as in the routed repair, because it may size start cells.
set start_cells [get_cells -quiet [lmap name [dict keys $footprints] {
    expr {[$block findInst $name] eq "NULL" ? [continue] : $name}
}]]
set_dont_touch $start_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
unset_dont_touch $start_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
unset_path_exceptions -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set ::free_scan_enable 1
read_sdc $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set repaired [dict create func [mode_slack func $out_dir/start.spef] shift [mode_slack shift $out_dir/start.spef]]

set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints $name] && [lsearch -exact $added_cells $name] < 0} {
        lappend repair_cells $name
    }
}
legalize_new_cells
checkpoint repair

# The start cells keep master and place.
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $footprints $name]} {
        incr moved [expr {[dict get $places $name] ne [$inst getLocation]}]
        incr resized [expr {[lindex [dict get $footprints $name] 0] ne [[$inst getMaster] getName]}]
    }
}
if {$moved > 0 || $resized > 0} {
    error "eco1: $moved start cells moved and $resized resized"
}
set channel [open $out_dir/edit.txt a]
puts $channel "# cells added by repair"
puts $channel [join $repair_cells \n]
close $channel
puts "eco1: [llength $repair_cells] cells added by repair"

# NETS TO REROUTE
# A net whose pins changed or moved loses its wires, as in the routed
# repair.
set destroyed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
            && (![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net])} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco1: $destroyed nets lose their wires"

global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

proc restore_guides {net guides} {
    foreach guide $guides {
        lassign $guide layer via x1 y1 x2 y2 congested jumper term
        set made [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $made setIsJumper $jumper
        $made setIsConnectedToTerm $term
    }
}
set restored 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [dict exists $routed_guides $name]} {
        $net clearGuides
        restore_guides $net [dict get $routed_guides $name]
        incr restored
    }
}
puts "eco1: $restored wired nets get their routed guides back"

# WIRES OVER CHANGED CELLS
# A kept wire on M1 or M2 across a new or resized cell blocks its pin
# access, and the router did not rip such wires up: 43 of the 73 markers
# left on r8 that did not involve a clock rule were shorts, end-of-line and
# spacing markers on M2 between a kept net and a new net at a new cell. So
# every net with an M1 or M2 shape or a V1 or V2 via within ECO_WIRE_MARGIN
# of such a cell loses its wires and is routed again on its routed guides.
set margin [expr {round($::env(ECO_WIRE_MARGIN) * [$block getDbUnitsPerMicron])}]
set cell_boxes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]
            && [lrange [dict get $footprints $name] 1 2] eq [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
            dict lappend cell_boxes $bx,$by [list $x1 $y1 $x2 $y2]
        }
    }
}

proc over_changed_cell {x1 y1 x2 y2} {
    global cell_boxes
    if {$x1 > $x2} {
        lassign [list $x2 $x1] x1 x2
    }
    if {$y1 > $y2} {
        lassign [list $y2 $y1] y1 y2
    }
    for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
        for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
            if {![dict exists $cell_boxes $bx,$by]} {
                continue
            }
            foreach box [dict get $cell_boxes $bx,$by] {
                lassign $box a1 b1 a2 b2
                if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Decoder opcodes: 0 to 2 start a path, 4 and 5 are points, 6 and 7 vias,
# 12 ends the wire.
set tech [[ord::get_db] getTech]
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set decoder [odb::dbWireDecoder]
set crossing 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    $decoder begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        if {$opcode <= 2} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
            if {$layer in $low_layers} {
                set hit [over_changed_cell {*}[expr {$last eq "" ? [list $x $y] : $last}] $x $y]
            }
            set last [list $x $y]
        } elseif {$opcode == 6 || $opcode == 7} {
            set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[$via getBottomLayer] in $low_layers && $last ne ""} {
                set hit [over_changed_cell {*}$last {*}$last]
            }
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
    }
    if {$hit} {
        odb::dbWire_destroy $wire
        incr crossing
    }
}
puts "eco1: $crossing nets with wires over changed cells lose their wires"

# NETS WITHOUT WIRES
set rerouted {}
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getGuides]] > 0} {
        lappend rerouted [$net getName]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
}
puts "eco1: [llength $rerouted] nets to route"
if {[llength $unguided] > 0} {
    error "eco1: [llength $unguided] unrouted nets without guides: [join [lrange $unguided 0 9] {, }]"
}
set channel [open $out_dir/rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel

# CLOCK RULES
# Kept clock wires route without their non-default rule, which the route
# session sets again, as in the routed repair.
set channel [open $out_dir/rules.txt w]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        puts $channel [list [$net getName] [$rule getName]]
        $net setNonDefaultRule NULL
    }
}
close $channel

# DETAILED ROUTE
# The routed repair's route session, in this stage's folder. A pin whose
# access point is lost stops the router with DRT-1231, even on a net that
# was not touched; such a net loses its wires too, and the route runs again.
# The route session starts by clearing the stage's checksums.txt, so the
# lines so far are kept aside and put back ahead of its own.
set channel [open $out_dir/checksums.txt]
set checksum_lines [read $channel]
close $channel
set route_start [clock seconds]
set attempts 0
while {1} {
    incr attempts
    write_db $out_dir/unrouted.odb
    set log $out_dir/route_$attempts.log
    set failed [catch {exec -ignorestderr env ECO_DIR=$out_dir ECO_ROUTE_INPUT=$out_dir/unrouted.odb \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit $flow_dir/eco.tcl |& tee $log >@ stdout}]
    if {!$failed} {
        break
    }
    set channel [open $log]
    set lost {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend lost [$iterm getNet]
        }
    }
    close $channel
    if {$attempts >= 3 || [llength $lost] == 0} {
        error "eco1: detailed route failed, see $log"
    }
    foreach net [lsort -unique $lost] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        puts "eco1: [$net getName] loses its wires for a pin without access point"
    }
}
set route_seconds [expr {[clock seconds] - $route_start}]
set channel [open $out_dir/checksums.txt]
set route_lines [read $channel]
close $channel
set channel [open $out_dir/checksums.txt w]
puts -nonewline $channel $checksum_lines$route_lines
close $channel
set channel [open $out_dir/route_result.txt]
lassign [read $channel] violations route_memory
close $channel

# REPORT
extract_database $out_dir/lse.odb $out_dir/after.spef
set after [dict create func [mode_slack func $out_dir/after.spef] shift [mode_slack shift $out_dir/after.spef]]
lassign [cell_figures $block] cells cell_area slvt
set summary [open $out_dir/summary.txt w]
puts $summary "stage eco1, worst slack in ps: start and after on extracted parasitics, edit and repair with the changed nets on estimates"
puts $summary [format "%-6s %-11s %-5s %-2s %9s %9s %9s %9s" mode clock check "" start edit repair after]
foreach mode {func shift} {
    foreach clock {core_clk fabric_clk} {
        foreach {check corner} {setup SS hold FF} {
            puts $summary [format "%-6s %-11s %-5s %-2s %9s %9s %9s %9s" $mode $clock $check $corner \
                {*}[lmap figures [list $before $edit $repaired $after] {lindex [dict get $figures $mode $clock $check] 0}]]
        }
    }
}
puts $summary "edit        [llength $added_cells] cells added (6 registers, 1 renamed), [llength $removed_cells] removed (1 renamed)"
puts $summary "repair      [llength $repair_cells] cells added"
puts $summary "route       [llength $rerouted] nets rerouted, $violations router violations, $route_seconds s in $attempts session(s), [format %.1f $route_memory] GB"
puts $summary [format "cells       %d, %.1f um2, SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
set channel [open $out_dir/checksums.txt]
puts $summary "checksum    [regsub {^eco\s+} [lindex [split [string trim [read $channel]] \n] end] {}]"
close $channel
puts $summary "run time    [expr {[clock seconds] - $start_time}] s, peak memory [peak_memory_gb] GB"
close $summary
