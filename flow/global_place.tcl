# Global placement
source flow/open.tcl
open_stage 2_5_grid

# Place the cells around the fixed macros and pins
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density $place_density -timing_driven -routability_driven -skip_io

# Report timing on the placement estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global
