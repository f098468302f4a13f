# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# A flow session may set free_scan_enable to leave scan_en free, so that
# repair also sees the scan paths.
if {![info exists ::free_scan_enable] || !$::free_scan_enable} {
    # Functional mode holds scan_en low, so clock gates follow their enables
    # and the SRAM chip enables are free.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Before the
# clock tree is built this is the clock itself.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Coefficient stream
set_input_delay {*}$core_outside -max 350 [get_ports {s_coef_tdata* s_coef_tvalid s_coef_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_coef_tdata* s_coef_tvalid s_coef_tlast}]
set_output_delay {*}$core_outside -max 350 [get_ports s_coef_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_coef_tready]

# Layer streams
set_input_delay {*}$core_outside -max 500 [get_ports m_layer*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_layer*_tready]
set_output_delay {*}$core_outside -max 500 [get_ports {m_layer*_tdata* m_layer*_tvalid m_layer*_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_layer*_tdata* m_layer*_tvalid m_layer*_tlast}]

# Rate feedback
set_input_delay {*}$core_outside -max 500 [get_ports {rate_data* rate_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {rate_data* rate_valid}]
set_output_delay {*}$core_outside -max 500 [get_ports rate_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rate_ready]

# AHB-Lite
set_input_delay {*}$fabric_outside -max 1800 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric_outside -max 1800 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Scan
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
# The fabric segment closes the last chain, so scan_out[15] leaves from a
# fabric_clk register and is timed against that clock.
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$fabric_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# core_clk and fabric_clk are asynchronous. Every crossing ends in a
# synchronizer or in a register that a synchronized handshake qualifies.
# Core to fabric, data bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Core to fabric, no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core, data bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Fabric to core, no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# The raw resets enter two-flop synchronizers at any time. The zero input
# delay only gives the timer a start point for the bound.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
# Core reset, bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Core reset, asynchronous to the clock, so no hold check
set_false_path -hold -from [get_ports core_rst_n]
# Fabric reset, bounded to one fabric period
set_max_delay 4000 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Fabric reset, asynchronous to the clock, so no hold check
set_false_path -hold -from [get_ports fabric_rst_n]
