# Placed timing report
source flow/open.tcl
set period $::env(REPORT_PERIOD)
open_stage 3_3_detail $period
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set report $build/reports/placed_timing_$period.rpt

# Summarize slack at the slow corner
set scene [sta::find_scene slow]
set worst [sta::worst_slack_scene $scene max]
set total [sta::total_negative_slack_scene_cmd $scene max]
set lines [list "placed timing at the slow corner, clk period $period ns" \
    [format "WNS %.3f ns" [sta::time_sta_ui $worst]] [format "TNS %.3f ns" [sta::time_sta_ui $total]] ""]

# Count the cells and their area
set counts [dict create cells 0 buffers 0 flops 0 macros 0]
set area 0.0
set buffer_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { dict incr counts macros; continue }
    dict incr counts cells
    set area [expr {$area + $size}]
    if {[string match sg13g2_buf_* [$master getName]]} {
        dict incr counts buffers
        set buffer_area [expr {$buffer_area + $size}]
    }
    if {[string match sg13g2_sdf* [$master getName]]} { dict incr counts flops }
}
lappend lines [format "cells %d, %d without buffers, %d scan flops, %d macros" [dict get $counts cells] \
    [expr {[dict get $counts cells] - [dict get $counts buffers]}] [dict get $counts flops] [dict get $counts macros]]
lappend lines [format "cell area %.0f um2, %.0f um2 without buffers" $area [expr {$area - $buffer_area}]] ""

# List the worst paths by start and end point
lappend lines [format "%-9s %-60s %s" slack startpoint endpoint]
set paths {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
    lappend lines [format "%-9.3f %-60s %s" {*}$path]
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Append the worst path of each path group in full
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
