# Floorplan settings

# floorplan
# The die is the outline at RTL freeze; the utilization and aspect ratio size and check it.
set target_utilization 0.53
set aspect_ratio 1.6
set die_width_um 2523.36
set die_height_um 1591.38
set die_margin_um 15.0
set site CoreSite
set row_height_um 3.78
set site_width_um 0.48
set manufacturing_grid_um 0.005
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x_um 0.48
set track_pitch_y_um 0.42

# macro placement
set channel_um 130.0
set narrow_channel_um 80.0
set back_to_back_um 15.0
set north_band_um 120.0
set spine_clearance_um 60.0
set macro_keepout_um 4.0
set min_row_um 20.0
set mouth_depth_um 30.0
set channel_pin_rows 5
set legal_orientations {R0 MX MY R180}

# pin placement
set north_interfaces {ri_ ro_ cr_ mw_}
set north_signals {
    ri_valid ri_ready ri_data ri_ctu ri_pic ri_sos ri_indep ri_err
    ro_valid ro_ready ro_data ro_ctu ro_area ro_sop ro_conceal
    cr_araddr cr_arlen cr_arvalid cr_arready cr_rdata cr_rresp cr_rlast cr_rvalid cr_rready
    mw_awaddr mw_awlen mw_awvalid mw_awready mw_wdata mw_wlast mw_wvalid mw_wready mw_bresp mw_bvalid mw_bready
}
set west_signals {
    ring_in_valid ring_in_data ring_out_valid ring_out_data
    ring_clk ring_rst_n scan_in scan_out scan_en test_mode clk rst_n
}
set north_pin_layer Metal2
set west_pin_layer Metal3
set pin_length_um 1.0
set interface_gap_um 40.0

# scan flops
set scan_chain_count 8

# power grid
set rail_layer Metal1
set rail_width_um 0.44
set strap_layer Metal5
set supply_pin_layer TopMetal1
set supply_width_um 4.0
set supply_pitch_um 75.6
set supply_offset_um 20.0
set sram_strap_width_um 1.8
set sram_strap_pitch_um 20.0
