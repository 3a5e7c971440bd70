# Constraints of one mode
source flow/open.tcl
set mode $::env(HANDOFF_MODE)
set handoff $build/handoff
file mkdir $handoff

# Read the final database with its parasitics
read_libraries
read_db $build/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Read the mode's constraints at the sign-off period with the tree built
# Port delays are then written against the register nearest the tree's mean arrival.
set ::PERIOD $signoff_period_ns
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
write_sdc -no_timestamp $handoff/${design}_$mode.sdc
