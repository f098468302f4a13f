read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# dont_touch blocks every edit, so it is cleared here and set again on each
# database written.
proc mark_spares {value} {
    global block
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch $value
        }
    }
}

proc save {path} {
    mark_spares 1
    write_db $path
    mark_spares 0
}

proc pin {name} {
    global block
    lassign [split $name /] inst_name pin_name
    return [[$block findInst $inst_name] findITerm $pin_name]
}

proc wire {net_name args} {
    global block
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    foreach name $args {
        set iterm [pin $name]
        $iterm disconnect
        $iterm connect $net
    }
}

mark_spares 0

# METAL ECO
# Six spares in groups 1 and 3 are wired to the logic cells around them. The
# flip-flop keeps its scan pins and the NOR2 one input on the tie net.
wire eco_clock u_logic_1/Y spare_g01_sdff_1/CLK
wire eco_data u_logic_2/Y spare_g01_sdff_1/D
wire eco_state spare_g01_sdff_1/QN u_logic_3/A
wire eco_in u_logic_4/Y spare_g01_inv_1/A
wire eco_inverted spare_g01_inv_1/Y spare_g01_nand2_1/A
wire eco_select u_logic_5/Y spare_g01_nand2_1/B
wire eco_nand spare_g01_nand2_1/Y spare_g01_nor2_1/A
wire eco_out spare_g01_nor2_1/Y u_logic_6/A
wire eco_east_in u_logic_25/Y spare_g03_buf_1/A
wire eco_east_buffered spare_g03_buf_1/Y spare_g03_inv_1/A
wire eco_east_out spare_g03_inv_1/Y u_logic_26/A
save $::env(USED_ODB)

# BAD INPUTS
# Each fault is undone after its database is written.
[pin spare_g03_buf_1/Y] disconnect
save $::env(USED_OPEN_ODB)
wire eco_east_buffered spare_g03_buf_1/Y

[pin spare_g01_nand2_1/B] disconnect
save $::env(USED_FLOATING_ODB)
wire eco_select spare_g01_nand2_1/B

[pin spare_g03_nand2_2/B] disconnect
save $::env(UNUSED_FLOATING_ODB)
wire spare_g03_tie spare_g03_nand2_2/B

# Group 2 gives up its only AND2, so it no longer counts for the rule and
# its twelve inverters are out of reach.
wire eco_middle_a u_logic_13/Y spare_g02_and2_1/A
wire eco_middle_b u_logic_14/Y spare_g02_and2_1/B
wire eco_middle_out spare_g02_and2_1/Y u_logic_15/A
save $::env(KIND_LOST_ODB)
