# Flow settings by stage

# kit
set design alness_sib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Take the SRAM views from the kit before the flow's platform, whose 512x64 Liberty gives
# A_DOUT a max_capacitance of 6.4e-14 pF where the kit's gives 0.064 pF.
set sram_views [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram $platform]
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set corner_names {slow fast}
set cell_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set thread_count 8

# constraints
set func_sdc constraints/alness_sib_func.sdc
set shift_sdc constraints/alness_sib_shift.sdc
set repair_period_ns 8.039

# synthesis
set synth_abc_script flow/abc.script
set synth_driver sg13g2_buf_4
set synth_load_ff 6.0

# floorplan
set target_utilization 0.53
set aspect_ratio 1.6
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

# placement
set place_density 0.50
set min_signal_layer Metal2
set max_signal_layer Metal5
set setup_margin_ns 0.1
set max_repair_buffer_percent 20

# scan stitching
set scan_column_um 40.0
set scan_port_buffer sg13g2_buf_2
set tie_max_fanout 8
set tie_span_um 25.0

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter_um 60
set cts_buffer_distance_um 200
set sram_clock_buffer sg13g2_buf_16
set sram_clock_set_spacing_um 10.0
set clock_max_fanout 8
set clock_far_sink_um 350
set clock_far_buffer sg13g2_buf_8
set sram_clock_step_um 500.0
set sram_clock_inset_um 20.0
set sram_channel_pitch_um 300.0
set sram_clock_lead_ns 1.0
set hold_margin_ns 0.05
set max_hold_buffer_percent 10

# global routing
set min_route_layer Metal2
set min_clock_layer Metal3
set congestion_iterations 20
set routing_adjustments {Metal2 0.5 Metal3 0.05 Metal4 0.15 Metal5 0.05}
set route_setup_margin_ns 0.05
# Global-route repair keeps this share of each slew and capacitance limit in hand, since the
# estimate reads long wires lighter than extraction (route-3: 157 slew and 233 capacitance misses)
set route_slew_margin_pct 20
set route_cap_margin_pct 20
# buffers that the repair on the extracted routes may add, in percent of the cells
set max_route_repair_buffer_percent 5
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20

# detailed routing
set route_end_iteration 64

# fill and final views
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set signoff_period_ns 8.333
set layout_image_width 1000
