# Final database, reports and layout views
source flow/post_route.tcl
open_routed 5_4_fill $repair_period_ns
set block [ord::get_db_block]
set handoff $build/handoff
file mkdir $handoff

# Save the final database, its DEF for streaming and the hand-off netlist and abstract
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $handoff/$design.v
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# Time the routed design with extracted parasitics
extract_corners 6_final
report_clock_tree 6_final
report_slack 6_final

# Count cells, area and utilization
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
        continue
    }
    if {[$master getName] in $fill_cells} { dict incr counts fill; continue }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    foreach {kind pattern} {flops sg13g2_sdf* buffers sg13g2_buf_* delays sg13g2_dlygate* diodes sg13g2_antennanp ties sg13g2_tie*} {
        if {[string match $pattern [$master getName]]} { dict incr counts $kind }
    }
    if {[string match clkbuf* [$inst getName]] || [string match sram_clock* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        dict incr counts clock_buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set lines {}
dict for {kind count} $counts { lappend lines [format "%-14s %d" $kind $count] }
lappend lines [format "cell area %.0f um2, macro area %.0f um2, core area %.0f um2" $cell_area $macro_area $core_area]
lappend lines [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Count the router's violations by type and layer
set violations [dict create]
set drc_report [open $build/reports/drc_5_2_route.rpt]
while {[gets $drc_report line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} { set current $type }
    if {[regexp {^\s*srcs:} $line]} continue
    if {[regexp -nocase {on layer\s+(\S+)} $line -> layer] && [info exists current]} {
        dict incr violations "$current on $layer"
        unset current
    }
}
close $drc_report
set total 0
dict for {kind count} $violations {
    lappend lines [format "DRC %-40s %d" $kind $count]
    incr total $count
}
lappend lines "DRC total $total"
set file [open $build/reports/final_summary.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Append the worst setup and hold paths at each corner
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $build/reports/final_paths.rpt
report_checks -path_delay min -scenes slow -digits 3 >> $build/reports/final_paths.rpt
report_checks -path_delay min -scenes fast -digits 3 >> $build/reports/final_paths.rpt
