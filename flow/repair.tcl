# Placement repair
source flow/open.tcl
open_stage 3_1_global
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Build the high-fanout nets as buffer trees before the repair (flow/fanout_trees.tcl)
source flow/fanout_trees.tcl
build_fanout_trees $fanout_tree_buffer $fanout_tree_min_loads $fanout_tree_fanout

# List the runs of rebuffer cells (flow/buffer_chains.tcl)
source flow/buffer_chains.tcl

# Repair slew, capacitance and fanout, buffering any wire longer than the longest that the
# weakest driver can take within its capacitance limit at the slow corner
repair_design -max_wire_length $max_wire_length_um

# Repair setup at the repair period and legalize, up to three times
# repair_timing can string dozens of buffers on one wire and then fail on it. Remove such runs,
# buffer those wires again by slew and capacitance, and repair once more.
foreach pass {1 2 3} {
    repair_timing -setup -setup_margin $setup_margin_ns -max_buffer_percent $max_repair_buffer_percent
    detailed_placement
    estimate_parasitics -placement
    set chained [buffer_chains 4]
    puts "REPAIR pass $pass leaves [llength $chained] buffers in runs"
    if {![llength $chained] || $pass == 3} break
    remove_buffers {*}$chained
    repair_design -max_wire_length $max_wire_length_um
}
report_worst_slack -max
report_tns

# Connect the supply pins of the new buffers
global_connect

# Longest buffer run from the driver of each net of many loads, the port inputs' first gates
# among them
report_fanout_depths $build/reports/fanout_3_2_repair.txt $fanout_tree_min_loads

save_stage 3_2_repair
