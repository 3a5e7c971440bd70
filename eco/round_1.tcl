# ECO round 1: slew, capacitance, setup and hold at 124.4 MHz on the routed base
source eco/eco.tcl
set base_cells [read_snapshot $build/reports/cells_base.txt]
lassign [repair_round base round_1 $eco_period_ns $eco_buffer_percent 1 $base_cells $eco_instance_budget] \
    changes drc antennas
record_round round_1 $changes [compare_cells $base_cells [cell_snapshot]] $drc $antennas
save_stage round_1
