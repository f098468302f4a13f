source [file dirname [info script]]/../../flow/common.tcl

read_physical_views
read_timing_views SS
read_verilog [file dirname [info script]]/clock_sram.v
link_design clock_sram
read_sdc [file dirname [info script]]/clock_small.sdc

# FLOORPLAN AND PLACEMENT
initialize_floorplan -site asap7sc7p5t -die_area {0 0 60 60} -core_area {2.16 2.16 57.78 57.78}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set sram [$block findInst u_sram]
$sram setLocation 30000 10000
$sram setPlacementStatus FIRM
set locations {u_root {14 30} u_flops {8 30} u_sram_clock {24 30} u_flop0 {6 24} u_flop1 {6 36}}
foreach {name location} $locations {
    set inst [$block findInst $name]
    $inst setLocation {*}[lmap value $location {expr {round($value * 1000)}}]
    $inst setPlacementStatus PLACED
}
detailed_placement
write_db $::env(GOOD_ODB)

# BAD INPUT
# Six buffers in series ahead of the SRAM's clock pin only. The registers
# stay within a few ps of each other, so skew must fail on the SRAM alone.
for {set step 0} {$step < 6} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -location {26 30} -buffer_name clock_extra_$step \
        -load_pins [get_pins u_sram/clk]
}
detailed_placement
write_db $::env(SKEWED_ODB)
