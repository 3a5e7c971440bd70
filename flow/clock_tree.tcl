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

# Build the register trees of clk and ring_clk in the style that the clock settings name
# tool      the tree builder's tree from the clk and ring_clk nets (route-10, the base of record)
# pin_root  a root buffer beside each clock pin, each clock gate moved to the centre of its
#           registers, and the tree builder's tree below the roots with its levels balanced across
#           the gates (run clock-study-1, variant b3)
# trunk     the trunk of flow/clock_trunk.tcl, designed from the macro columns, and the tree
#           builder's trees under its taps (run clock-study-1, variant t3)
# Leaf clusters stay at 8 sinks, the kit's fanout limit on every net.
source flow/clock_trunk.tcl
set cts_args [list -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um -apply_ndr none -repair_clock_nets]
set clock_root_net [$block findNet clk]
switch $clock_tree_style {
    tool {
        clock_tree_synthesis {*}$cts_args -distance_between_buffers $cts_buffer_distance_um
    }
    pin_root {
        set clock_root_net [build_pin_root]
        build_ring_root 0
        detailed_placement
        clock_tree_synthesis {*}$cts_args -distance_between_buffers $cts_pin_root_buffer_distance_um \
            -balance_levels -obstruction_aware
    }
    trunk {
        set clk_nets [build_clock_trunk]
        lappend clk_nets [[build_ring_root 1] getName]
        detailed_placement

        # The trunk's nets take wider wires and spacing on the trunk layers, the lower layers
        # their own, unless both factors are 1 (no rule)
        if {$clock_trunk_width != 1 || $clock_trunk_spacing != 1} {
            set widths {}
            set spacings {}
            foreach layer [[[ord::get_db] getTech] getLayers] {
                if {[$layer getType] ne "ROUTING"} continue
                set wide [expr {[$layer getName] in $clock_trunk_layers}]
                lappend widths [$layer getName] [expr {[ord::dbu_to_microns [$layer getWidth]] * ($wide ? $clock_trunk_width : 1)}]
                lappend spacings [$layer getName] [expr {[ord::dbu_to_microns [$layer getSpacing]] * ($wide ? $clock_trunk_spacing : 1)}]
                if {[$layer getName] eq $max_signal_layer} break
            }
            create_ndr -name clock_trunk -width $widths -spacing $spacings
            set trunk_rule [$block findNonDefaultRule clock_trunk]
            set wide_nets 0
            foreach net $trunk_nets {
                if {[$net getName] in $clk_nets} continue
                $net setNonDefaultRule $trunk_rule
                incr wide_nets
            }
            puts "CLOCK $wide_nets trunk nets at [format %g $clock_trunk_width] times the width and [format %g $clock_trunk_spacing] times the spacing"
        }
        foreach name $clk_nets {
            if {[$block findNet $name] eq "NULL"} { error "no net $name for the tree builder" }
        }
        clock_tree_synthesis {*}$cts_args -distance_between_buffers $cts_buffer_distance_um -clk_nets [join $clk_nets]
    }
    default { error "unknown clock_tree_style $clock_tree_style" }
}

# Legalize the tree buffers before they are measured
# The tree builder puts a buffer at the centre of its cluster, which can lie inside a macro; the
# legalizer then moves it to the nearest row on either side. route-8's far-register rule ran
# before that and saw the leaf buffers of the north band over CB bank 0 inside the bank, beside
# their registers.
detailed_placement

# Give registers far from their tree buffer a buffer of their own beside them
# route-3 had registers up to 928 um from the buffer that drove them, one of them with 540 ps of
# clock slew at the typical corner. Far registers of one net within a cluster diameter share a
# buffer. Buffering every long clock wire instead (repair_clock_nets at 250 um) added 140
# buffers along the trunks and raised the register skew from 0.67 to 1.44 ns.
# The distance counts the route round the macros: route-7 and route-8 left 6 and 7 registers in
# the north band over CB bank 0 at 312 to 382 ps of clock slew, 230 to 350 um from their leaf
# buffer in the channel below in a straight line and about 1 mm by the route round the bank.
proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Length a route between two points adds round the macros that both of its L shapes cross
# A macro that spans the points' gap in one direction and holds both of them within its extent in
# the other is passed at its nearer end.
proc detour_um {x0 y0 x1 y1} {
    set extra 0.0
    set x_low [expr {min($x0, $x1)}]
    set x_high [expr {max($x0, $x1)}]
    set y_low [expr {min($y0, $y1)}]
    set y_high [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$y_low < $bottom && $y_high > $top && $x_low > $left && $x_high < $right} {
            set extra [expr {$extra + 2 * min($x_low - $left, $right - $x_high)}]
        } elseif {$x_low < $left && $x_high > $right && $y_low > $bottom && $y_high < $top} {
            set extra [expr {$extra + 2 * min($y_low - $bottom, $top - $y_high)}]
        }
    }
    return $extra
}
proc route_um {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0) + [detour_um $x0 $y0 $x1 $y1]}]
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
        if {[route_um $driver_x $driver_y $x $y] > $clock_far_sink_um} { lappend far [list $x $y $pin] }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed_x seed_y
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry x y
            if {[route_um $seed_x $seed_y $x $y] <= $cts_cluster_diameter_um && [llength $group] < $clock_max_fanout} {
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
puts "CLOCK $far_buffers buffers beside registers more than $clock_far_sink_um um by the route from their tree buffer"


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
set root_net [trunk_buffer sram_clock_root $sram_clock_buffer $root_x $root_y $clock_root_net]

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
    set net [trunk_buffer sram_clock_root_$index $sram_clock_buffer $root_x \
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
        set net [trunk_buffer ${name}_$step $sram_clock_buffer \
            [expr {$root_x + $fraction * ($x - $root_x)}] [expr {$root_y + $fraction * ($y - $root_y)}] $net]
        incr count
    }
    foreach pin $pins { [lindex $pin 2] connect $net }
    puts "CLOCK SRAM branch $name: [llength $pins] pins, $steps repeaters over [format %.0f [expr {abs($x - $root_x) + abs($y - $root_y)}]] um"
}
puts "CLOCK SRAM branch has [expr {$count + 1}] buffers"

# With the trunk, the SRAM branch's long nets take the trunk's wide wires too
if {$clock_tree_style eq "trunk" && [info exists trunk_rule]} {
    set wide_nets 0
    foreach net [$block getNets] {
        if {![string match sram_clock_*_clock [$net getName]]} continue
        $net setNonDefaultRule $trunk_rule
        incr wide_nets
    }
    puts "CLOCK $wide_nets SRAM branch nets at the trunk's width and spacing"
}

# Legalize the tree
global_connect
detailed_placement
check_placement -verbose

# Delay the branches of clock gates that arrive early
# The tree builder closes each gate's branch in fewer levels than the register tree: on route-8
# the fetch data gate's 97 registers arrived at 2.60 ns and the drain gate's 256 at 2.68 ns at
# the slow corner, against a register mean of 2.90 ns, and the mw_wready enables into the drain
# gate's registers lost that time at 124.4 MHz. A buffer before the gate's clock pin, placed at
# the gate, adds one step; each round gives one more to every gate still early by more than
# clock_balance_ns, and measures again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc is_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# The nearest clock gate above a clock pin, or none
proc gate_above {iterm} {
    while 1 {
        set driver ""
        foreach pin [[$iterm getNet] getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_gate $inst]} { return $inst }
        set iterm ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { set iterm $pin }
        }
        if {$iterm eq ""} { return "" }
    }
}

# Register mean of clk at slow and the slow latencies of each gate's registers
proc gate_latencies {} {
    set all {}
    set gates [dict create]
    set latencies [::clock_arrival::latencies $::sram_masters]
    dict for {pin corners} [dict get $latencies clk] {
        set latency [expr {[dict get $corners slow] * 1e9}]
        lappend all $latency
        set inst [sta::sta_to_db_inst [$pin instance]]
        set gate [gate_above [$inst findITerm [get_name [$pin port]]]]
        if {$gate ne ""} { dict lappend gates $gate $latency }
    }
    return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $gates]
}
set balance_buffers 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    lassign [gate_latencies] mean gates
    set added 0
    dict for {gate latencies} $gates {
        set gap [expr {$mean - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        if {$gap <= $clock_balance_ns} continue
        set name clock_balance_$balance_buffers
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins [$gate getName]/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_clock
        # insert_buffer numbers the net name it is given: take the net from the gate's pin
        [[$gate findITerm CLK] getNet] setSigType CLOCK
        puts [format "CLOCK round %d: %s (%d registers) %.3f ns before the register mean %.3f ns, buffer %s" \
            $round [$gate getName] [llength $latencies] $gap $mean $name]
        incr balance_buffers
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
puts "CLOCK $balance_buffers buffers before early clock gates"
detailed_placement
check_placement -verbose

# Report latencies with the tree propagated
estimate_parasitics -placement
report_clock_skew
source flow/clock_report.tcl
report_clock_taps $build/reports/clock_taps_4_1_cts.txt

save_stage 4_1_cts
