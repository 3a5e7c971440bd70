# Fixes on the routed database
source eco/eco.tcl
# The base is timed and repaired here at its sign-off period
set eco_period_ns $signoff_period_ns
read_libraries
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set start_cells [cell_snapshot]
set start_pins [net_pins]
write_snapshot $start_cells $build/reports/cells_5_2_route.txt

# Time the routed design on the routing stage's extraction
# Nothing extracts in this session before it saves, since extraction rewrites every wire.
read_timing 5_2_route
report_slack 5_3_fix_start
report_electrical 5_3_fix_start

# Remove the runs of rebuffer cells that the routing stage's repair strung on one wire
# route-14's routing stage left runs of up to 49 single-fanout buffers, and one of 38 held a
# scaling lane's result path 1.5 ns short at 8.039 ns. The wires are buffered again below by
# capacitance and slew, and the setup repair follows.
source flow/buffer_chains.tcl
set chained [buffer_chains 4]
puts "FIX removing [llength $chained] buffers in runs"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

global_route -start_incremental


# Buffer each driver over its capacitance or slew limit at any corner, beside the driver
# route-10 left one slew miss that the routing stage's repair rounds did not take: an a221oi_1 of
# the reader's queue at (936, 1062) driving a nand2b_1 336 um south, 2.662 ns at slow against
# 2.507. A load pin over its slew limit names its net's driver.
set cap_fix_buffer sg13g2_buf_8
set buffered 0
report_check_types -max_capacitance -violators > $build/reports/capacitance_5_3_fix_start.rpt
report_check_types -max_slew -violators > $build/reports/slew_5_3_fix_start.rpt
set lines {}
foreach report {capacitance slew} {
    set file [open $build/reports/${report}_5_3_fix_start.rpt]
    lappend lines {*}[split [read $file] \n]
    close $file
}
set done {}
foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set iterm ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set iterm $candidate } }
    # The driver once: a buffer already put after it takes its net's name off its pin
    if {$iterm eq "" || [[$iterm getInst] getName] in $done} continue
    lappend done [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cap_fix_buffer -buffer_name cap_fix \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr buffered
    puts "FIX buffered [$net getName] after $name"
}

# Repair setup at the sign-off period on the paths that the routed wires left within the margin
# route-9's crossing from u_ring_node.payload_address[9] to read_value[3] (set_max_delay 8.0)
# ended 0.035 ns short at sign-off, behind an o21ai_1 driving 129 fF.
repair_eco_setup

# Repair hold on the buffered nets, which the slow wire had held up
# route-7's buffer on u_fetch.beat_data[11] left its A_DIN path 0.175 ns short of hold at slow.
repair_eco_hold
# Split each clock net over the fanout limit into sets of loads, west to east, each behind a
# buffer at its centre
# route-7's ring_clk root drove 16 leaf buffers; antenna diodes do not count. This goes after the
# buffering, which stops on a design changed outside the resizer (EST-0104).
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $clock_max_fanout} continue
    set sorted [lsort -integer -index 0 [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $x $y $iterm
    }]]
    set sets [expr {int(ceil(double([llength $sorted]) / $clock_max_fanout))}]
    set per_set [expr {int(ceil(double([llength $sorted]) / $sets))}]
    for {set index 0} {$index < $sets} {incr index} {
        set members [lrange $sorted [expr {$index * $per_set}] [expr {($index + 1) * $per_set - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
        set name clock_split_$split
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
        set out [odb::dbNet_create $block ${name}_clock]
        $out setSigType CLOCK
        foreach entry $members {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $out
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr split
    }
    puts "FIX [$net getName]: [llength $loads] loads split into $sets sets"
}

puts "FIX $split clock buffers added, $buffered drivers buffered"

# Legalize the new cells around the locked rest and route the changed nets
legalize_changes $start_cells
check_placement -verbose
set rerouted [destroy_changed_wires $start_cells $start_pins]
global_route -end_incremental -congestion_report_file $build/reports/congestion_5_3_fix.rpt
global_connect
set report $build/reports/drc_5_3_fix.rpt
set route_args [list -droute_end_iter $route_end_iteration -output_drc $report -verbose 1]
detailed_route {*}$route_args

# Repair what antennas are left, with the margin of the routing stage
for {set round 1} {$round <= $post_route_antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
}
reroute_violations $report $route_args
check_antennas -report_file $build/reports/antennas_5_3_fix.rpt
if {![design_is_routed]} { error "unrouted nets are left" }
set drc [drc_count $report]
if {$drc} { error "the router left $drc violations, see $report" }
puts "FIX [format_changes [compare_cells $start_cells [cell_snapshot]]]"

# Save, then time the result
save_stage 5_3_fix
extract_corners 5_3_fix
report_slack 5_3_fix
report_electrical 5_3_fix
