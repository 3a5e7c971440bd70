# Clock trunk of clk and ring_clk, designed from the floorplan (sourced by flow/clock_tree.tcl)
#
# Stages of clk from the pin:
#   root      one buffer beside the clk pin, so that the pin drives one input and a short wire,
#             then repeaters along the north band and down the spine to the centre of the taps
#   fan       buffers beside the centre, each driving at most 8 chains, shared out so that they
#             carry alike lengths of first-stage wire
#   chain     the same number of repeaters to every hub, evenly along a path of the same length:
#             level to a column of the spine of the chain's own, upright there (past the hub's row
#             and back where the hub is near, so that every chain has the same wire), and level to
#             the hub; no chain runs upright over a macro column, where no upright layer passes
#   hub       the last repeater of a chain, at the centre of at most 8 taps of one region of the
#             floorplan (north band, spine, a channel of the RB or CB column, a south band, the VB
#             channel), found from the macro boxes by instance name
#   tap       a buffer at the centre of at most clock_tap_sinks registers of one region
#   leaves    the tree builder's tree under each tap and gate (clock_tree_synthesis -clk_nets)
# A small clock gate stands at the centre of its own registers and hangs on its hub's chain one
# stage before the hub, since a gate is about two stages slower than a tap buffer on the routes.
# A large clock gate (at least clock_large_gate_sinks registers) stands at the centre of its
# registers, drawn into the spine, in a chain of its own cut short by clock_gate_stages stages for
# the gate and the stages after it: a buffer beside it for each 8 sub-taps and chains of their own
# to the sub-taps (taps of its registers), so that its registers too are as many stages from the
# root. A tap or gate of one register, which the tree builder leaves without a buffer, gets two
# in its place. The trunk's nets and the SRAM branch take wider wires and spacing.

proc trunk_um {value} { ord::dbu_to_microns $value }

proc trunk_pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    return [list [trunk_um $x] [trunk_um $y]]
}

# Boxes {name left bottom right top} in um of the macros whose instance names match a pattern
proc trunk_macros {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [trunk_um [$box xMin]] [trunk_um [$box yMin]] [trunk_um [$box xMax]] [trunk_um [$box yMax]]]
    }
    if {![llength $boxes]} { error "no macro matches $pattern" }
    return [lsort -real -index 2 $boxes]
}

# Extent {left bottom right top} of a list of boxes
proc trunk_extent {boxes} {
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]]
}

# Gaps {bottom top} between consecutive boxes of a column that are at least a channel high
proc trunk_channels {boxes minimum} {
    set gaps {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set below [lindex $boxes [expr {$index - 1}] 4]
        set above [lindex $boxes $index 2]
        if {$above - $below >= $minimum} { lappend gaps [list $below $above] }
    }
    return $gaps
}

# The regions of the floorplan, found from the macro columns: {name left bottom right top}
proc trunk_regions {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_box [list [trunk_um [$core xMin]] [trunk_um [$core yMin]] [trunk_um [$core xMax]] [trunk_um [$core yMax]]]
    lassign $core_box core_left core_bottom core_right core_top
    set rb [trunk_macros u_record_buffer.*]
    set cb [trunk_macros u_fetch.*]
    set vb [trunk_macros u_validity.*]
    lassign [trunk_extent $rb] rb_left rb_bottom rb_right rb_top
    lassign [trunk_extent $cb] cb_left cb_bottom cb_right cb_top
    lassign [trunk_extent $vb] vb_left vb_bottom vb_right vb_top
    set band_bottom [expr {max($rb_top, $cb_top)}]
    set regions {}
    lappend regions [list north $core_left $band_bottom $core_right $core_top]
    foreach {column boxes left right} [list rb $rb $core_left $rb_right cb $cb $cb_left $core_right] {
        set index 0
        foreach gap [trunk_channels $boxes $::clock_channel_min_um] {
            lappend regions [list ${column}_channel_$index $left [lindex $gap 0] $right [lindex $gap 1]]
            incr index
        }
        lappend regions [list ${column}_south $left $core_bottom $right [expr {min($rb_bottom, $cb_bottom)}]]
    }
    foreach gap [trunk_channels $vb $::clock_channel_min_um] {
        lappend regions [list vb_channel $vb_left [lindex $gap 0] $vb_right [lindex $gap 1]]
    }
    lappend regions [list spine $rb_right $core_bottom $cb_left $band_bottom]
    set ::trunk_spine [list $rb_right $cb_left]
    set ::trunk_low [expr {$core_bottom + 20}]
    set ::trunk_high [expr {$core_top - 20}]
    return $regions
}

# The first region that holds a point; the list order puts the VB channel before the spine
proc trunk_region_of {regions x y} {
    foreach region $regions {
        lassign $region name left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return $name }
    }
    return ""
}

# Split items {x y payload} into groups of at most size items and at most span um of width plus
# height, by halving the longer side, so that the groups of one region come out alike in size
proc trunk_split {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} { return [list $items] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {[llength $items] / 2}]
    return [concat [trunk_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [trunk_split [lrange $sorted $cut end] $size $span]]
}

# Split items into as few groups of at most size as can hold them, by halving the longer side in
# proportion to the groups on each side, so that the groups come out alike (the hubs)
source flow/fanout_trees.tcl
proc trunk_group {items size} {
    return [fanout_groups $items $size]
}

# Centre of the box round items, which holds the longest wire from a hub to its items short
proc trunk_box_centre {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc trunk_centre {items} {
    set count [llength $items]
    return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]]
}

# One clock buffer at x y (um) whose input joins the net input; returns its output net
proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_nets $net
    return $net
}

# The clock pin and output net of a clock gate
proc trunk_gate_pins {gate} {
    set clock ""
    set output ""
    foreach pin [$gate getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK"} { set clock $pin }
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    return [list $clock $output]
}

proc trunk_is_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# Route length of an L from a to b that runs upright at a's x first
proc trunk_path_um {ax ay bx by} {
    return [expr {abs($by - $ay) + abs($bx - $ax)}]
}

# Point at a distance along a path of waypoints {{x y} ...}
proc trunk_along {points distance} {
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $piece || $index == [llength $points] - 1} {
            set fraction [expr {$piece > 0 ? min(1.0, $distance / $piece) : 1.0}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $piece}]
    }
    return [lindex $points end]
}

# A chain of count repeaters from the net input at a to b, the last at b; returns the last net
# From the root (level set) the chain runs level along the north band first, then upright. Every
# other chain runs level to its own column of the spine (b's x drawn into the spine, moved by
# offset um so that chains to nearby hubs do not share a track column), upright there, and level
# to b. With length longer than that path, the upright run first goes past b's row and back (or
# the other way where the core ends), so that the chain's wire is length long: every chain then
# has the same wire.
proc trunk_chain {name ax ay bx by count input {level 0} {length 0} {offset 0.0}} {
    if {$level} {
        set points [list [list $ax $ay] [list $bx $ay] [list $bx $by]]
    } else {
        lassign $::trunk_spine spine_left spine_right
        set column [expr {min(max($bx, $spine_left + 30), $spine_right - 30) + $offset}]
        set direct [expr {abs($column - $ax) + abs($by - $ay) + abs($bx - $column)}]
        set spur [expr {$length > $direct ? ($length - $direct) / 2.0 : 0.0}]
        set turn $ay
        if {$spur > 0} {
            set away [expr {$by >= $ay ? 1 : -1}]
            set turn [expr {$by + $away * $spur}]
            if {$turn < $::trunk_low || $turn > $::trunk_high} { set turn [expr {$ay - $away * $spur}] }
        }
        set points [list [list $ax $ay] [list $column $ay]]
        if {$spur > 0} { lappend points [list $column $turn] }
        lappend points [list $column $by] [list $bx $by]
    }
    set total 0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set net $input
    set ::trunk_chain_nets [list $input]
    for {set step 1} {$step <= $count} {incr step} {
        lassign [trunk_along $points [expr {$total * $step / $count}]] x y
        set net [trunk_buffer ${name}_$step $::clock_trunk_buffer $x $y $net]
        lappend ::trunk_chain_nets $net
    }
    return $net
}

# Offset of a chain's upright column: alternate sides, clock_chain_column_um apart
proc trunk_offset {index} {
    return [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * $::clock_chain_column_um}]
}

# Registers of a clock gate
proc trunk_gate_registers {gate} {
    lassign [trunk_gate_pins $gate] clock output
    return [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

# Taps of a list of register pins: {x y region members} for each group of one region, of at most
# size registers and span um of width and height
proc trunk_taps {regions pins size span} {
    set by_region [dict create]
    foreach pin $pins {
        lassign [trunk_pin_xy $pin] x y
        set region [trunk_region_of $regions $x $y]
        if {$region eq ""} { error "register [[$pin getInst] getName] at $x $y lies in no region" }
        dict lappend by_region $region [list $x $y $pin]
    }
    set taps {}
    dict for {region items} $by_region {
        foreach group [trunk_split $items $size $span] {
            lappend taps [concat [trunk_centre $group] [list $region $group]]
        }
    }
    return $taps
}

# A tap buffer driving its registers, named by region; returns its net
proc trunk_tap {prefix tap input} {
    lassign $tap x y region members
    dict incr ::trunk_tap_index $region
    set index [dict get $::trunk_tap_index $region]
    set name ${prefix}_${region}_$index
    foreach member $members { [lindex $member 2] disconnect }
    set net [trunk_buffer $name $::clock_trunk_buffer $x $y $input]
    set net [trunk_pad ${name}_pad [llength $members] $x $y $net]
    foreach member $members { [lindex $member 2] connect $net }
    lappend ::trunk_taps [list $name [llength $members] $x $y]
    return $net
}

# The tree builder gives a net of one register no buffer, where it gives a net of 2 to 64 (a tap)
# a root and a leaf level (clock-study-1): two buffers in series stand in for those levels under a
# tap or a gate of one register, so that it too is the same number of stages from the root
proc trunk_pad {name registers x y input} {
    if {$registers > 1} { return $input }
    set net [trunk_buffer ${name}_1 $::clock_leaf_buffer $x $y $input]
    return [trunk_buffer ${name}_2 $::clock_leaf_buffer $x $y $net]
}

# Put the pads of a gate of one register between the gate and its register
proc trunk_gate_pad {gate} {
    set registers [trunk_gate_registers $gate]
    if {[llength $registers] > 1} return
    lassign [trunk_gate_pins $gate] clock output
    foreach pin $registers { $pin disconnect }
    lassign [trunk_pin_xy $clock] x y
    set net [trunk_pad clock_pad_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _] [llength $registers] $x $y $output]
    foreach pin $registers { $pin connect $net }
}

# Build the trunk of clk; returns the nets for the tree builder (tap nets and small gates' nets)
proc build_clock_trunk {} {
    set block [ord::get_db_block]
    set ::trunk_nets {}
    set ::trunk_taps {}
    set ::trunk_tap_index [dict create]
    set clk [$block findNet clk]
    set regions [trunk_regions]
    foreach region $regions {
        lassign $region name left bottom right top
        puts [format "TRUNK region %-12s x %7.1f to %7.1f, y %7.1f to %7.1f" $name $left $right $bottom $top]
    }

    # Registers and clock gates on clk; each gate goes to the centre of its registers
    set registers {}
    set small {}
    set large {}
    foreach pin [$clk getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {![trunk_is_gate $inst]} { lappend registers $pin; continue }
        set gated [trunk_gate_registers $inst]
        lassign [trunk_centre [lmap register $gated {trunk_pin_xy $register}]] x y
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        if {[llength $gated] >= $::clock_large_gate_sinks} { lappend large $inst } else { lappend small $inst }
    }
    puts "TRUNK [llength $registers] registers on clk, [llength $small] small and [llength $large] large clock gates"

    # Ends of the hubs: taps and small gates, grouped by region and place into hubs of at most
    # clock_hub_ends
    set ends [dict create]
    foreach tap [trunk_taps $regions $registers $::clock_tap_sinks $::clock_tap_span_um] {
        dict lappend ends [lindex $tap 2] [list [lindex $tap 0] [lindex $tap 1] [list tap $tap]]
    }
    foreach gate $small {
        lassign [trunk_pin_xy [lindex [trunk_gate_pins $gate] 0]] x y
        dict lappend ends [trunk_region_of $regions $x $y] [list $x $y [list gate $gate]]
    }
    set hubs {}
    dict for {region items} $ends {
        foreach group [trunk_group $items $::clock_hub_ends] {
            lappend hubs [concat [trunk_box_centre $group] [list $region $group]]
        }
    }

    # Large gates: each stands at the centre of its registers, drawn into the spine so that its
    # chains run upright there; their sub-taps, and the wire and stages from the gate to them
    lassign $::trunk_spine spine_left spine_right
    set large_items {}
    foreach gate $large {
        set subtaps [trunk_taps $regions [trunk_gate_registers $gate] $::clock_gate_tap_sinks $::clock_gate_tap_span_um]
        lassign [trunk_pin_xy [lindex [trunk_gate_pins $gate] 0]] x y
        set x [expr {min(max($x, $spine_left + 20), $spine_right - 20)}]
        $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        set longest 0.0
        foreach subtap $subtaps {
            set longest [expr {max($longest, [trunk_path_um $x $y [lindex $subtap 0] [lindex $subtap 1]])}]
        }
        # The stages after the gate: a buffer beside it for each 8 sub-taps, and the repeaters to
        # the sub-taps
        set after [expr {1 + max(1, int(ceil($longest / $::clock_chain_step_um)))}]
        lappend large_items [list $x $y $gate $subtaps $after $longest]
    }

    # The centre, the wire of every path from it (the longest L to a hub or through a large gate
    # to its farthest sub-tap) and the stages of a chain, at most clock_chain_step_um a stage
    lassign [trunk_box_centre [concat $hubs $large_items]] centre_x centre_y
    set centre_x [expr {min(max($centre_x, $spine_left + 20), $spine_right - 20)}]
    set wire 0.0
    foreach hub $hubs {
        set wire [expr {max($wire, [trunk_path_um $centre_x $centre_y [lindex $hub 0] [lindex $hub 1]])}]
    }
    foreach item $large_items {
        lassign $item x y gate subtaps after longest
        set wire [expr {max($wire, [trunk_path_um $centre_x $centre_y $x $y] + $longest)}]
    }
    set stages [expr {max(1, int(ceil($wire / $::clock_chain_step_um)))}]
    foreach item $large_items {
        lassign $item x y gate subtaps after longest
        set before [expr {max(1, int(ceil(([trunk_path_um $centre_x $centre_y $x $y]) / $::clock_chain_step_um)))}]
        set stages [expr {max($stages, $before + $after + $::clock_gate_stages)}]
    }

    # Root beside the pin, repeaters to the centre, the centre buffer
    lassign [trunk_pin_place clk] root_x root_y
    set ::clock_root_net [trunk_buffer clock_root $::clock_trunk_buffer $root_x $root_y $clk]
    set run [trunk_path_um $root_x $root_y $centre_x $centre_y]
    set steps [expr {max(1, int(ceil($run / $::clock_trunk_step_um)))}]
    set centre_net [trunk_chain clock_trunk $root_x $root_y $centre_x $centre_y $steps $::clock_root_net 1]
    puts [format "TRUNK root at %.1f %.1f beside the clk pin, %d buffers over %.0f um to the centre at %.1f %.1f" \
        $root_x $root_y $steps $run $centre_x $centre_y]
    puts [format "TRUNK %d stages and %.0f um of wire in every path from the centre, %d hubs, %d large gates" \
        $stages $wire [llength $hubs] [llength $large_items]]

    # Fan buffers beside the centre, each driving at most clock_trunk_fanout chains
    set chains [concat [lmap hub $hubs {list hub $hub}] [lmap item $large_items {list large $item}]]
    set fans [expr {int(ceil(double([llength $chains]) / $::clock_trunk_fanout))}]
    if {$fans > $::clock_trunk_fanout} { error "$fans fan buffers, over the fanout limit" }
    set fan_nets {}
    for {set index 0} {$index < $fans} {incr index} {
        lappend fan_nets [trunk_buffer clock_fan_$index $::clock_trunk_buffer $centre_x $centre_y $centre_net]
    }

    # Share the chains out among the fans by the wire of their first stage, longest first, so
    # that the fans carry alike loads (a large gate's chain before it runs longer stages)
    set first {}
    set index 0
    foreach chain $chains {
        lassign $chain kind item
        if {$kind eq "hub"} {
            set length [expr {$wire / $stages}]
        } else {
            lassign $item x y gate subtaps after longest
            set before [expr {$stages - $after - $::clock_gate_stages}]
            set length [expr {$before ? ($wire - $longest) / $before : [trunk_path_um $centre_x $centre_y $x $y]}]
        }
        lappend first [list $index $length]
        incr index
    }
    set fan_load [lrepeat $fans 0.0]
    set fan_count [lrepeat $fans 0]
    set fan_of [dict create]
    foreach entry [lsort -real -decreasing -index 1 $first] {
        lassign $entry index length
        set best -1
        for {set fan 0} {$fan < $fans} {incr fan} {
            if {[lindex $fan_count $fan] >= $::clock_trunk_fanout} continue
            if {$best < 0 || [lindex $fan_load $fan] < [lindex $fan_load $best]} { set best $fan }
        }
        dict set fan_of $index $best
        lset fan_load $best [expr {[lindex $fan_load $best] + $length}]
        lset fan_count $best [expr {[lindex $fan_count $best] + 1}]
    }
    puts "TRUNK fans carry [join [lmap load $fan_load {format %.0f $load}] {, }] um of first-stage wire"

    set clk_nets {}
    set index 0
    foreach chain $chains {
        set fan_net [lindex $fan_nets [dict get $fan_of $index]]
        lassign $chain kind item
        if {$kind eq "hub"} {
            lassign $item x y region group
            set hub_net [trunk_chain clock_hub_$index $centre_x $centre_y $x $y $stages $fan_net 0 $wire [trunk_offset $index]]
            # A small clock gate counts as two stages, as its delay from CLK to GCLK and its
            # registers' spread make it about two chain stages slower than a tap buffer on the
            # routes (clock-study-1), so the small gates hang on the net before the hub
            set gate_net [lindex $::trunk_chain_nets end-1]
            puts [format "TRUNK hub %-3d %-12s at %7.1f %7.1f, %d taps and gates, %.0f um from the centre" \
                $index $region $x $y [llength $group] [trunk_path_um $centre_x $centre_y $x $y]]
            foreach end $group {
                lassign [lindex $end 2] what payload
                if {$what eq "tap"} {
                    lappend clk_nets [[trunk_tap clock_tap $payload $hub_net] getName]
                } else {
                    lassign [trunk_gate_pins $payload] clock output
                    $clock disconnect
                    $clock connect $gate_net
                    trunk_gate_pad $payload
                    lappend clk_nets [$output getName]
                    lappend ::trunk_taps [list [$payload getName] [llength [trunk_gate_registers $payload]] {*}[trunk_pin_xy $clock]]
                }
            }
        } else {
            lassign $item x y gate subtaps after longest
            set before [expr {$stages - $after - $::clock_gate_stages}]
            set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
            lassign [trunk_gate_pins $gate] clock output
            set gate_input [expr {$before ? [trunk_chain clock_gate_${name}_in $centre_x $centre_y $x $y $before $fan_net 0 [expr {$wire - $longest}] [trunk_offset $index]] : $fan_net}]
            $clock disconnect
            $clock connect $gate_input
            set gated [trunk_gate_registers $gate]
            foreach pin $gated { $pin disconnect }
            # One buffer beside the gate for each clock_trunk_fanout sub-taps, then a chain of repeaters to each
            set groups [trunk_group [lmap subtap $subtaps {concat [lrange $subtap 0 1] [list $subtap]}] $::clock_trunk_fanout]
            set buffer 0
            foreach group $groups {
                set gate_net [trunk_buffer clock_gate_${name}_$buffer $::clock_trunk_buffer $x $y $output]
                incr buffer
                set member 0
                foreach entry $group {
                    set subtap [lindex $entry 2]
                    incr member
                    set net [trunk_chain clock_gate_${name}_to_[llength $clk_nets] $x $y [lindex $subtap 0] [lindex $subtap 1] \
                        [expr {$after - 1}] $gate_net 0 $longest [trunk_offset $member]]
                    lappend clk_nets [[trunk_tap clock_subtap_$name $subtap $net] getName]
                }
            }
            puts [format "TRUNK large gate %s at %.1f %.1f: %d stages before it, %d after, %d sub-taps" \
                [$gate getName] $x $y $before $after [llength $subtaps]]
        }
        incr index
    }
    return $clk_nets
}

# Place of a root buffer beside the pin of a port: {x y} in um
proc trunk_pin_place {port} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    return [list [expr {max([trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]], [trunk_um [$core xMin]]) + $::clock_root_inset_um}] \
        [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Root buffer beside the ring_clk pin, with a tap at the centre of its registers when tap is set
# (the tree builder moves the driver of a net that it builds to the net's centre, so a root that
# is to stay beside the pin needs a net of its own below it); returns the net of the registers
proc build_ring_root {tap} {
    set block [ord::get_db_block]
    lassign [trunk_pin_place ring_clk] x y
    set ring [$block findNet ring_clk]
    set sinks [lmap pin [$ring getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    foreach pin $sinks { $pin disconnect }
    set net [trunk_buffer ring_clock_root $::clock_trunk_buffer $x $y $ring]
    if {$tap} {
        lassign [trunk_centre [lmap pin $sinks {trunk_pin_xy $pin}]] tap_x tap_y
        set net [trunk_buffer ring_clock_tap $::clock_trunk_buffer $tap_x $tap_y $net]
    }
    foreach pin $sinks { $pin connect $net }
    puts [format "TRUNK ring_clk root at %.1f %.1f beside its pin, %d registers" $x $y [llength $sinks]]
    return $net
}

# Root buffer beside the clk pin driving every sink of clk, each clock gate moved to the centre of
# its registers first (the pin_root style); returns the root's net
proc build_pin_root {} {
    set block [ord::get_db_block]
    set ::trunk_nets {}
    set clk [$block findNet clk]
    set sinks [lmap pin [$clk getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set gates 0
    foreach pin $sinks {
        set inst [$pin getInst]
        if {[trunk_is_gate $inst]} {
            lassign [trunk_gate_pins $inst] clock output
            set registers [lmap register [$output getITerms] {expr {[$register isInputSignal] ? $register : [continue]}}]
            lassign [trunk_centre [lmap register $registers {trunk_pin_xy $register}]] x y
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            incr gates
        }
        $pin disconnect
    }
    lassign [trunk_pin_place clk] x y
    set net [trunk_buffer clock_root $::clock_trunk_buffer $x $y $clk]
    foreach pin $sinks { $pin connect $net }
    puts [format "TRUNK clk root at %.1f %.1f beside its pin, %d sinks, %d clock gates at the centre of their registers" $x $y [llength $sinks] $gates]
    return $net
}
