# Global routing
source flow/open.tcl
set ::clock_tree_built 1
open_stage 4_2_repair
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Block the strap layer's dead-end slots at the SRAMs' north and south edges (flow/strap_slots.tcl)
source flow/strap_slots.tcl
block_strap_slots $strap_layer

# Reserve part of the lower layers for pin access and via landing
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result when some overflow is left so that it can be read in the report
file delete -force $build/reports/congestion_5_1_grt.rpt
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion_5_1_grt.rpt
check_routing_cell_height
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_slack 5_1_grt_before_repair

# Count the cells of the routing grid that a report lists with overflow
proc count_overflow {report} {
    set cells 0
    if {[file exists $report]} {
        set congestion [open $report]
        set cells [regexp -all {violation type} [read $congestion]]
        close $congestion
    }
    return $cells
}
set overflow_cells [count_overflow $build/reports/congestion_5_1_grt.rpt]
puts "GLOBAL ROUTE $overflow_cells routing cells with overflow"

# Stop before detailed routing when overflow is left
# The database is kept under another name for the congestion map, so that make does not take
# it as a finished stage.
if {$overflow_cells} {
    write_db $build/5_1_grt_overflow.odb
    error "global route left $overflow_cells routing cells with overflow, see $build/reports/congestion_5_1_grt.rpt"
}

# Repair timing on the routed estimate, scan enable free for hold as at the tree
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length_um -slew_margin $route_slew_margin_pct -cap_margin $route_cap_margin_pct
repair_timing -setup -setup_margin $route_setup_margin_ns -max_buffer_percent $max_repair_buffer_percent
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $max_hold_buffer_percent
global_route -start_incremental
detailed_placement
# The incremental route writes its congestion report under the first route's name
file delete -force $build/reports/congestion_5_1_grt.rpt
global_route -end_incremental -allow_congestion
set_case_analysis 0 [get_ports scan_en]

# Route everything again when the incremental route leaves overflow
# route-10's left one cell of the two-dimensional grid (3 wires on 2 tracks at (792, 1123), the
# corner of RB bank 1), and the router then took the design as unrouted (EST-0005 at the next
# estimate). A full route did the same in two dimensions and none after layer assignment. It runs
# without -allow_congestion, so the router stops the stage on overflow left after layer assignment.
set overflow_cells [count_overflow $build/reports/congestion_5_1_grt.rpt]
puts "GLOBAL ROUTE $overflow_cells routing cells with overflow after the repair's incremental route"
if {$overflow_cells || ![grt::have_routes]} {
    file rename -force $build/reports/congestion_5_1_grt.rpt $build/reports/congestion_5_1_grt_repair.rpt
    global_route -congestion_iterations $congestion_iterations -verbose \
        -congestion_report_file $build/reports/congestion_5_1_grt.rpt
    if {![grt::have_routes]} { error "global route after the repair left the design unrouted" }
    puts "GLOBAL ROUTE routed again: [count_overflow $build/reports/congestion_5_1_grt.rpt] cells of the two-dimensional grid with overflow, none after layer assignment"
}

# Repair antennas with diodes
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build/reports/antennas_5_1_grt.rpt
global_connect

# Report the routed estimate
estimate_parasitics -global_routing
report_clock_tree 5_1_grt
report_slack 5_1_grt

save_stage 5_1_grt
