# Liberty and SPEF of one corner
source flow/open.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $build/handoff
file mkdir $handoff

# Read the views of this corner only
# With several corners loaded, the fast model would take the slow corner's clock-to-output.
read_liberty $cell_lib($corner)
foreach master $sram_masters {
    read_liberty [sram_view $master lib $macro_corner($corner)]
}
read_db $build/6_final.odb

# Read the functional constraints without their input drivers
# write_timing_model counts the clock port's driving cell into every arc, which would hide hold
# at the next level up.
set source_file [open $func_sdc]
set model_sdc $handoff/model_$corner.sdc
set model_file [open $model_sdc w]
foreach line [split [read $source_file] \n] {
    if {![string match *set_driving_cell* $line]} { puts $model_file $line }
}
close $source_file
close $model_file
set ::PERIOD $signoff_period_ns
set ::clock_tree_built 1
read_sdc $model_sdc

# Extract the routed parasitics and write the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
file delete $model_sdc
