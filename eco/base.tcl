# ECO start on the routed base
source eco/eco.tcl
open_routed base $eco_period_ns

# List the base's cells for the count of touched instances
write_snapshot [cell_snapshot] $build/reports/cells_base.txt

# Time the base at the ECO period with its extracted wires
extract_corners base
report_slack base
set none [dict create added {} removed {} resized {} moved {}]
record_round base $none $none - -
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build/reports/paths_base.rpt
