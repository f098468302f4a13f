# PIN ORDER
# Each edge lists its pins in order: west and east from south to north,
# south from west to east. Buses run from bit 0 upward. The floorplan draws
# west and east pins for a horizontal layer and south pins for a vertical
# one, on the 48 nm track grid of M4 and M5.

# Coefficient stream
set pin_layer(west) M4
set pin_order(west) {s_coef_tready s_coef_tvalid s_coef_tlast s_coef_tdata}

# Layer streams and rate feedback
set pin_layer(east) M4
set pin_order(east) {
    m_layer0_tready m_layer0_tvalid m_layer0_tlast m_layer0_tdata
    m_layer1_tready m_layer1_tvalid m_layer1_tlast m_layer1_tdata
    m_layer2_tready m_layer2_tvalid m_layer2_tlast m_layer2_tdata
    m_layer3_tready m_layer3_tvalid m_layer3_tlast m_layer3_tdata
    rate_ready rate_valid rate_data
}

# Clocks, resets, AHB-Lite and scan, from the south-west corner
set pin_layer(south) M5
set pin_order(south) {
    core_clk core_rst_n fabric_clk fabric_rst_n
    ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hready ahb_hwdata
    ahb_hreadyout ahb_hresp ahb_hrdata
    scan_en scan_in scan_out
}
