# Clock tree
source flow/open.tcl
open_stage 3_4_stitch
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Take the SRAM clock pins off the register tree
# The SRAMs get a short branch of their own after the tree, so their clock leads the registers
# and buys hold on their data inputs.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} { error "[$inst getName]/A_CLK is not on clk" }
    $pin disconnect
    lappend sram_pins $pin
}
puts "CLOCK [llength $sram_pins] SRAM clock pins taken off clk"

# Build the register trees of clk and ring_clk
# Leaf clusters stay at 8 sinks, the kit's fanout limit on every net.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -distance_between_buffers $cts_buffer_distance_um -apply_ndr none -repair_clock_nets

# Give registers far from their tree buffer a buffer of their own beside them
# route-3 had registers up to 928 um from the buffer that drove them, one of them with 540 ps of
# clock slew at the typical corner. Far registers of one net within a cluster diameter share a
# buffer. Buffering every long clock wire instead (repair_clock_nets at 250 um) added 140
# buffers along the trunks and raised the register skew from 0.67 to 1.44 ns.
proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set far_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} continue
    lassign [pin_xy $driver] driver_x driver_y
    set far {}
    foreach pin [$net getITerms] {
        if {$pin eq $driver || [regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$pin getInst] getMaster] getName]]} continue
        lassign [pin_xy $pin] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_far_sink_um} { lappend far [list $x $y $pin] }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed_x seed_y
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $cts_cluster_diameter_um && [llength $group] < $clock_max_fanout} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set name clock_far_$far_buffers
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_far_buffer] $name]
        set out [odb::dbNet_create $block ${name}_clock]
        $out setSigType CLOCK
        foreach entry $group {
            set pin [lindex $entry 2]
            $pin disconnect
            $pin connect $out
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        incr far_buffers
    }
}
puts "CLOCK $far_buffers buffers beside registers more than $clock_far_sink_um um from their tree buffer"

# Create one clock buffer and its output net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Group the SRAM clock pins by channel
set groups [dict create]
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found x y
    set unit [lindex [split [[$pin getInst] getName] .] 0]
    set key "$unit [expr {int([ord::dbu_to_microns $y] / $sram_channel_pitch_um)}] [expr {int([ord::dbu_to_microns $x] / $sram_channel_pitch_um)}]"
    dict lappend groups $key [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
}

# Drive the SRAM branch from the clock pin
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set root_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + $sram_clock_inset_um}]
set root_y [ord::dbu_to_microns [[$clock_pin getBBox] yMin]]
set root_net [clock_buffer sram_clock_root $sram_clock_buffer $root_x $root_y [$block findNet clk]]

# Find the centre of each channel's pins and the longest run from the root
set centres [dict create]
set longest 0.0
dict for {key pins} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    dict set centres $key [list $x $y]
    set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
}

# Split the root's load west to east into sets of at most the fanout limit, each behind a
# buffer of its own beside the root
# route-3 hung all 12 channel branches on the root, over the kit's fanout limit of 8.
set keys [lmap entry [lsort -real -index 0 [lmap key [dict keys $groups] {
    list [lindex [dict get $centres $key] 0] $key
}]] {lindex $entry 1}]
set sets [expr {int(ceil(double([llength $keys]) / $clock_max_fanout))}]
set per_set [expr {int(ceil(double([llength $keys]) / $sets))}]
set branch_net [dict create]
for {set index 0} {$index < $sets} {incr index} {
    set net [clock_buffer sram_clock_root_$index $sram_clock_buffer $root_x \
        [expr {$root_y - ($index + 1) * $sram_clock_set_spacing_um}] $root_net]
    foreach key [lrange $keys [expr {$index * $per_set}] [expr {($index + 1) * $per_set - 1}]] {
        dict set branch_net $key $net
    }
}
puts "CLOCK SRAM root drives $sets sets of at most $per_set branches"

# Run the same number of repeaters from the root to each channel and drive its pins
# Equal stage counts keep the SRAM arrivals within a few tens of picoseconds of each other.
set steps [expr {int(ceil($longest / $sram_clock_step_um))}]
set count $sets
dict for {key pins} $groups {
    lassign [dict get $centres $key] x y
    set net [dict get $branch_net $key]
    set name sram_clock_[string map {u_ {}} [lindex $key 0]]_[lindex $key 1]_[lindex $key 2]
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set net [clock_buffer ${name}_$step $sram_clock_buffer \
            [expr {$root_x + $fraction * ($x - $root_x)}] [expr {$root_y + $fraction * ($y - $root_y)}] $net]
        incr count
    }
    foreach pin $pins { [lindex $pin 2] connect $net }
    puts "CLOCK SRAM branch $name: [llength $pins] pins, $steps repeaters over [format %.0f [expr {abs($x - $root_x) + abs($y - $root_y)}]] um"
}
puts "CLOCK SRAM branch has [expr {$count + 1}] buffers"

# Legalize the tree
global_connect
detailed_placement
check_placement -verbose

# Report latencies with the tree propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

save_stage 4_1_cts
