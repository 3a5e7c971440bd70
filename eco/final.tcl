# ECO final database and round record
source eco/eco.tcl
set rounds $::env(ECO_ROUNDS)
open_routed round_[lindex $rounds end] $eco_period_ns
set block [ord::get_db_block]

# Save the final database, its DEF for streaming and the netlist
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/$design.v

# Collect the rounds' lines under one header
set lines [list [format "%-8s %8s %9s %8s %8s %8s %6s %7s %6s %7s %8s %6s %5s %8s" \
    round setup_ss tns_ss hold_ss hold_ff setup_ff added resized moved removed touched total drc antennas]]
foreach stage [concat base [lmap round $rounds {string cat round_ $round}]] {
    set file [open $build/reports/$stage.txt]
    lappend lines [string trimright [read $file]]
    close $file
}
set file [open $build/reports/rounds.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Time the final database and keep its worst paths
extract_corners 6_final
report_slack 6_final
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $build/reports/final_paths.rpt
report_checks -path_delay min -scenes slow -digits 3 >> $build/reports/final_paths.rpt
report_checks -path_delay min -scenes fast -digits 3 >> $build/reports/final_paths.rpt
