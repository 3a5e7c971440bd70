# Detailed placement
source flow/open.tcl
open_stage 3_2_repair

# Legalize, mirror cells for shorter wires and check
# improve_placement is left out, because it cost 0.36 ns of setup slack after repair.
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_detail
