# Routing and final settings

# global routing
set min_route_layer Metal2
set min_clock_layer Metal3
set congestion_iterations 20
# The global router's cell height (its grid in route-12's 5_1_grt: rows 7.2 um apart), used to
# size the strap-slot blockages (flow/strap_slots.tcl); the stage stops if the cells are taller
set routing_cell_height_um 7.2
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
