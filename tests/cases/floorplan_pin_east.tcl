read_db $::env(SOURCE_ODB)
set die [[ord::get_db_block] getDieArea]

# BAD INPUT
# s_coef_tvalid belongs on the west edge. On the east edge the floorplan
# check must fail.
place_pin -pin_name s_coef_tvalid -layer M4 -pin_size {0.240 0.024} -force_to_die_boundary \
    -location [list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 2000.0}]]

write_db $::env(BROKEN_ODB)
