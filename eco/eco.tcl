# Timing ECO steps
source flow/post_route.tcl

# ECO settings
# The setup margin covers the change from the placement estimate of each changed net to its
# routed wire. Only sizing and buffering are used: no cloning, pin swaps or buffer removal.
set eco_period_ns $repair_period_ns
set eco_setup_margin_ns 0.1
set eco_buffer_percent 1
set eco_instance_budget 1500

# List every net with its pins
proc net_pins {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap term [$net getBTerms] {$term getName}]
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Describe each net's wire by its path points and opcodes
proc wire_signatures {} {
    set decoder [odb::dbWireDecoder]
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set items {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lappend items [$decoder getPoint]
            } elseif {$op <= $odb::dbWireDecoder_VWIRE} {
                lappend items [[$decoder getLayer] getName]
            } else {
                lappend items $op
            }
        }
        dict set signatures [$net getName] [join $items]
    }
    return $signatures
}

proc changed_wires {before after} {
    set changed {}
    dict for {name signature} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend changed $name }
    }
    return $changed
}

# List the supply wires and vias, for the grid's comparison with the base
proc grid_snapshot {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# Remove the wires of every net whose pins changed, moved or were resized since the snapshots
# The router then routes these nets and moves only a few neighbours.
proc destroy_changed_wires {start_cells start_pins} {
    set block [ord::get_db_block]
    set changes [compare_cells $start_cells [cell_snapshot]]
    set touched [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
    set nets [dict create]
    foreach name $touched {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} { dict set nets $name 1 }
    }
    set destroyed 0
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO [dict size $nets] nets changed, wires of $destroyed removed"
    return [dict keys $nets]
}

# Load the extracted wires, then the constraints at the ECO period
# The SDC's port budgets count from the register nearest the mean clock arrival, which it picks
# when it is read. Read before the wires, it picked one 0.18 ns early on route-6's database, and
# the mw_ port paths read 0.18 ns better than at sign-off; read after them, both agree.
proc read_timing {spef_stage} {
    source flow/layer_rc.tcl
    set_routing_layers -signal $::min_route_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
    estimate_parasitics -placement
    read_corner_spefs $spef_stage
    set ::PERIOD $::eco_period_ns
    read_sdc $::func_sdc
    set_dont_use $::dont_use
    set_propagated_clock [all_clocks]
}

# Report the co-located read path through the scaling lanes at slow, one group per pipeline step
# The requirements name the co-located read through the scaling multiply and clip as the path where
# 124.4 MHz bites. Its steps: the fetch unit's row-buffer macros into their output registers, those
# and the factor tables into the lanes' component and factor registers, the partial products, the
# scaled value with its sign, and the clipped result.
proc scaling_ends {patterns} {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat u_conceal.gen_lane* $pattern /D}]]
    if {![llength $pins]} { error "no register input matches $patterns" }
    return $pins
}

proc report_scaling {stage} {
    set steps [list \
        macro [list -through [get_pins u_fetch.u_bank_*.u_macro/A_DOUT*]] \
        read [list -to [scaling_ends {.component* .factor*}]] \
        multiply [list -to [scaling_ends .u_lane.product_*]] \
        scale [list -to [scaling_ends {.u_lane.scaled* .u_lane.negative*}]] \
        clip [list -to [scaling_ends .u_lane.result*]]]
    set report $::build/reports/scaling_$stage.rpt
    set file [open $report w]
    puts $file "Scaling lanes at slow, $stage, period $::PERIOD ns"
    set lines {}
    foreach {step arguments} $steps {
        set paths [find_timing_paths -path_delay max -scenes slow {*}$arguments]
        if {![llength $paths]} { error "no timed path in the scaling step $step" }
        set path [lindex $paths 0]
        set slack [format %.3f [sta::time_sta_ui [$path slack]]]
        lappend lines [format "%-9s worst slack %8s ns  to %s" $step $slack [get_full_name [$path pin]]]
    }
    puts $file [join $lines \n]
    close $file
    foreach line $lines { puts "SCALING $stage $line" }
    foreach {step arguments} $steps {
        report_checks -path_delay max -scenes slow {*}$arguments -fields {slew cap fanout} -digits 3 >> $report
    }
}

# Open the round's start on its extracted wires and start incremental global routing
# Extraction never runs in a round's session before it saves: it rewrites every wire (35,049 of
# 35,049 nets on route-6's database), and the router then reads the rewritten wires wrongly.
# Fill goes before the estimate, since a change after it stops the repair (EST-0104).
proc begin_round {start stage} {
    read_libraries
    read_db $::build/$start.odb
    set ::start_cells [cell_snapshot]
    set ::start_pins [net_pins]
    remove_fillers
    read_timing $start
    set ::held [hold_frozen_parts]
    report_slack ${stage}_start
    report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $::build/reports/paths_${stage}_start.rpt
    report_scaling ${stage}_start
    global_route -start_incremental
}

# Repair setup with placement estimates for the nets that the repair changes
# On a routed design repair_timing switches to detailed-routing parasitics, and its rebuffering
# then walks the global routes that a new session reads back from the guides. Those need not reach
# every pin (RSZ-0074 on net1935 of route-6's database), so the setup repair is called here with
# the arguments that repair_timing passes, in the order rsz::repair_setup takes them.
proc repair_eco_setup {} {
    set margin [sta::time_ui_sta $::eco_setup_margin_ns]
    set tns_end_percent 1.0
    set max_passes 10000
    set max_iterations -1
    set max_repairs_per_pass 1
    set match_cell_footprint 0
    set verbose 0
    set sequence ""
    set phases ""
    set skip_pin_swap 1
    set skip_gate_cloning 1
    set skip_size_down 0
    set skip_buffering 0
    set skip_buffer_removal 1
    set skip_last_gasp 1
    set skip_vt_swap 1
    set skip_crit_vt_swap 1
    est::check_parasitics
    rsz::repair_setup $margin $tns_end_percent $max_passes $max_iterations $max_repairs_per_pass \
        $match_cell_footprint $verbose $sequence $phases $skip_pin_swap $skip_gate_cloning $skip_size_down \
        $skip_buffering $skip_buffer_removal $skip_last_gasp $skip_vt_swap $skip_crit_vt_swap
}

# Repair hold at both corners with the scan enable free
proc repair_eco_hold {} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::hold_margin_ns -max_buffer_percent $::eco_buffer_percent
    set_case_analysis 0 [get_ports scan_en]
}

# Check whether a cell overlaps another placed cell
proc overlaps {inst} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Legalize the new and resized cells around the locked rest
# Where an upsized cell finds no room among the locked cells (DPL-0036), it gets its old size back.
proc legalize_changes {start_cells} {
    set locked [lock_unchanged $start_cells]
    if {[catch {detailed_placement} message]} {
        puts "ECO legalization failed: $message"
        set block [ord::get_db_block]
        dict for {name entry} [cell_snapshot] {
            if {![dict exists $start_cells $name]} continue
            set master [lindex [dict get $start_cells $name] 0]
            set inst [$block findInst $name]
            if {$master eq [lindex $entry 0] || ![overlaps $inst]} continue
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts "ECO $name back to $master"
        }
        detailed_placement
    }
    unlock $locked
}

# Legalize the changes, route the changed nets, fill, save and time the round
proc finish_round {stage} {
    set placed [cell_snapshot]
    legalize_changes $::start_cells
    check_placement -verbose

    # Name the cells that legalization took far from where the repair put them
    dict for {name entry} [cell_snapshot] {
        if {![dict exists $placed $name]} continue
        lassign [dict get $placed $name] master x y
        set distance [ord::dbu_to_microns [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]]
        if {$distance > 20} { puts "ECO legalization moved $name ($master) by $distance um" }
    }
    set changes [compare_cells $::start_cells [cell_snapshot]]
    set total [compare_cells [read_snapshot $::build/reports/cells_base.txt] [cell_snapshot]]
    puts "ECO $stage [format_changes $changes]"
    puts "ECO since the base [format_changes $total]"
    if {[touched_count $total] > $::eco_instance_budget} {
        error "the rounds touch [touched_count $total] instances, over the budget of $::eco_instance_budget"
    }

    # Route the changed nets globally and in detail, keeping every other wire
    # The clock nets are released first, since antenna repair may put a diode on them.
    set rerouted [destroy_changed_wires $::start_cells $::start_pins]
    global_route -end_incremental -congestion_report_file $::build/reports/congestion_$stage.rpt
    release_frozen_parts $::held
    global_connect
    set wires_before [wire_signatures]
    set report $::build/reports/drc_$stage.rpt
    set route_args [list -droute_end_iter $::route_end_iteration -output_drc $report -verbose 1]
    set start [clock seconds]
    detailed_route {*}$route_args
    for {set round 1} {$round <= $::post_route_antenna_rounds && [check_antennas]} {incr round} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_ratio_margin
        detailed_route {*}$route_args
    }
    puts "ECO routing [expr {[clock seconds] - $start}] s"
    set antennas [check_antennas -report_file $::build/reports/antennas_$stage.rpt]
    if {![design_is_routed]} { error "unrouted nets are left after $stage" }
    set drc [drc_count $report]
    if {$drc} { error "the router left $drc violations, see $report" }

    # Count the wires that the router changed beyond the changed nets
    set changed [changed_wires $wires_before [wire_signatures]]
    set others 0
    foreach name $changed {
        if {$name ni $rerouted} { incr others }
    }
    puts "ECO $stage routed [llength $changed] nets: [llength $rerouted] changed nets and $others others"
    set file [open $::build/reports/rerouted_$stage.txt w]
    puts $file [join $changed \n]
    close $file

    # Fill, save, then extract the saved design
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    save_stage $stage
    extract_corners $stage
    report_slack $stage
    report_clock_tree $stage
    report_electrical $stage
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $::build/reports/paths_$stage.rpt
    report_scaling $stage
    record_round $stage $changes $total $drc $antennas [llength $changed]
}

# Write one round's line of the record
proc record_round {stage changes total drc antennas {rerouted 0}} {
    set figures {}
    foreach corner $::corner_names {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            lappend figures [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
        }
    }
    lassign $figures setup_slow hold_slow setup_fast hold_fast
    set tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
    set line [format "%-8s %8s %9s %8s %8s %8s %6d %7d %6d %7d %8d %6d %5s %8s %8d" $stage \
        $setup_slow $tns $hold_slow $hold_fast $setup_fast \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] \
        [llength [dict get $changes moved]] [llength [dict get $changes removed]] \
        [touched_count $changes] [touched_count $total] $drc $antennas $rerouted]
    set file [open $::build/reports/$stage.txt w]
    puts $file $line
    close $file
    puts "ECO $line"
}
