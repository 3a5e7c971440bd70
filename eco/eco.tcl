# Timing ECO steps: settings and the round record, over the flow's post-route repair
source flow/post_route.tcl

# ECO settings
set eco_period_ns $repair_period_ns
set eco_buffer_percent 1
set eco_instance_budget 1500

# Write one round's line of the record
proc record_round {stage changes total drc antennas} {
    set figures {}
    foreach corner $::corner_names {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            lappend figures [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
        }
    }
    lassign $figures setup_slow hold_slow setup_fast hold_fast
    set tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
    set line [format "%-8s %8s %9s %8s %8s %8s %6d %7d %6d %7d %8d %6d %5s %8s" $stage \
        $setup_slow $tns $hold_slow $hold_fast $setup_fast \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] \
        [llength [dict get $changes moved]] [llength [dict get $changes removed]] \
        [touched_count $changes] [touched_count $total] $drc $antennas]
    set file [open $::build/reports/$stage.txt w]
    puts $file $line
    close $file
    puts "ECO $line"
}
