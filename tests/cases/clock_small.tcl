source [file dirname [info script]]/../../flow/common.tcl

read_physical_views
read_timing_views SS
read_verilog [file dirname [info script]]/clock_small.v
link_design clock_small
read_sdc [file dirname [info script]]/clock_small.sdc

# FLOORPLAN AND PLACEMENT
initialize_floorplan -site asap7sc7p5t -die_area {0 0 30 30} -core_area {2.16 2.16 27.864 27.864}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set locations {
    u_root {14 14} u_west {8 14} u_east {20 14} u_gate {14 20}
    u_flop0 {4 6} u_flop1 {4 14} u_flop2 {4 22} u_flop3 {24 6}
    u_flop4 {24 14} u_flop5 {24 22} u_flop6 {10 24} u_flop7 {18 24}
}
foreach {name location} $locations {
    set inst [$block findInst $name]
    $inst setLocation {*}[lmap value $location {expr {round($value * 1000)}}]
    $inst setPlacementStatus PLACED
}
detailed_placement
write_db $::env(GOOD_ODB)

# BAD INPUT
# Six buffers in series ahead of one register's clock pin add about
# 110 ps at SS, so skew must fail while insertion stays low.
for {set step 0} {$step < 6} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -location {4 8} -buffer_name clock_extra_$step \
        -load_pins [get_pins u_flop0/CLK]
}
detailed_placement
write_db $::env(SKEWED_ODB)
