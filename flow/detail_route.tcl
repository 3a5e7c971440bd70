# Detailed routing
source flow/open.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
if {![grt::have_routes]} { error "no global routes in 5_1_grt" }
set_propagated_clock [all_clocks]

# Route on the signal layers
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set route_args [list -droute_end_iter $route_end_iteration -output_drc $build/reports/drc_5_2_route.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas left by the router and route again
for {set round 1} {$round <= $antenna_route_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/antennas_5_2_route.rpt
if {![design_is_routed]} { error "unrouted nets are left" }

save_stage 5_2_route
