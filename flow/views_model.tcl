source [file dirname [info script]]/common.tcl

set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)

# CORNER
# Only this corner's Liberty is read. With several corners loaded, the fast
# model took its clock to output from the slow corner.
read_db $::env(VIEWS_ODB)
read_timing_views $corner

# CONSTRAINTS AND PARASITICS
# A load set after the SPEF is only timed right once the SPEF is read again,
# so the SDC comes first.
set ::clock_tree_built 1
set ::free_scan_enable 0
read_sdc $::env(VIEWS_SDC)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# MODEL
# write_timing_model leaves the SDC's derates out, so the model is nominal
# and the chip applies its own.
write_timing_model -library_name lse_$corner -cell_name lse $::env(VIEWS_LIB)
