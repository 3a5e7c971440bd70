# Tie cells by location

# Move a point out of every box it falls in, across the nearest edge that stays in the core
proc outside_boxes {x y boxes core} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves {}
        foreach {distance new_x new_y} [list [expr {$x - $left}] $left $y [expr {$right - $x}] $right $y \
            [expr {$y - $bottom}] $x $bottom [expr {$top - $y}] $x $top] {
            if {$new_x >= [$core xMin] && $new_x <= [$core xMax] && $new_y >= [$core yMin] && $new_y <= [$core yMax]} {
                lappend moves [list $distance $new_x $new_y]
            }
        }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Give the loads of every tie cell of one master new tie cells, one to a group of nearby loads
# Groups are cut from rows one span high, west to east, so a group's loads lie within one span
# each way. Returns the load pins.
proc split_tie_nets {master_name output prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set span [ord::microns_to_dbu $::tie_span_um]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]

    # Collect the loads of the old tie cells
    set old_cells {}
    set keyed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        lappend old_cells $inst
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} continue
        set pins [$net getBTerms]
        foreach pin [$net getITerms] {
            if {[$pin getInst] ne $inst} { lappend pins $pin }
        }
        foreach pin $pins {
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend keyed [list [expr {$y / $span}] $x $y $pin]
        }
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Cut groups at the fanout limit, the span and the end of a row
    set groups {}
    set group {}
    foreach entry $keyed {
        lassign $entry row x
        if {[llength $group] && ($row != $group_row || [llength $group] >= $::tie_max_fanout || $x - $group_x > $span)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set group_row $row
            set group_x $x
        }
        lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }

    # Keep the new cells off the macros and their keep-outs
    set keepout [ord::microns_to_dbu $::macro_keepout_um]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $keepout - $half_width}] [expr {[$box yMin] - $keepout - $half_height}] \
            [expr {[$box xMax] + $keepout + $half_width}] [expr {[$box yMax] + $keepout + $half_height}]]
    }
    set core [$block getCoreArea]

    # Place a tie cell at the centre of each group and move the group's loads onto its net
    set loads {}
    set index 0
    foreach group $groups {
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 2}]
        lassign [outside_boxes [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $boxes $core] x y
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_${index}_net]
        if {$inst eq "NULL" || $net eq "NULL"} { error "${prefix}_$index exists already" }
        [$inst findITerm $output] connect $net
        $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $inst setPlacementStatus PLACED
        foreach entry $group {
            set pin [lindex $entry 3]
            $pin disconnect
            $pin connect $net
            lappend loads $pin
        }
        incr index
    }

    # Remove the old tie cells and their nets once they drive nothing
    foreach inst $old_cells {
        set net [[$inst findITerm $output] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { error "[$net getName] still has loads" }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
    return $loads
}

# Check every tie net against the fanout limit and the span, and every load for its tie cell
proc report_tie_nets {high_loads low_loads} {
    set errors {}
    set widest 0
    set counts {}
    foreach {master_name output loads} [list sg13g2_tiehi L_HI $high_loads sg13g2_tielo L_LO $low_loads] {
        set cells 0
        set reached 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            incr cells
            set net [[$inst findITerm $output] getNet]
            set pins {}
            if {$net ne "NULL"} {
                set pins [$net getBTerms]
                foreach pin [$net getITerms] {
                    if {[$pin getInst] ne $inst} { lappend pins $pin }
                }
            }
            if {![llength $pins] || [llength $pins] > $::tie_max_fanout} {
                lappend errors "[$inst getName] has a fanout of [llength $pins], limit $::tie_max_fanout"
                continue
            }
            incr reached [llength $pins]
            set xs {}
            set ys {}
            foreach pin $pins {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
            if {$width > [ord::microns_to_dbu $::tie_span_um]} { lappend errors "[$inst getName] spans [ord::dbu_to_microns $width] um" }
            set widest [expr {max($widest, $width)}]
        }
        foreach pin $loads {
            set net [$pin getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
                }
            }
            if {$driver ne $master_name} { lappend errors "[$pin getName] is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]" }
        }
        if {$reached != [llength $loads]} { lappend errors "$master_name cells reach $reached pins, not [llength $loads]" }
        lappend counts $cells [llength $loads]
    }
    lassign $counts high_cells high_pins low_cells low_pins
    puts [format "TIE %d high, %d low cells for %d and %d pins, widest group %.1f um" \
        $high_cells $low_cells $high_pins $low_pins [ord::dbu_to_microns $widest]]
    foreach message [lrange $errors 0 9] { puts "TIE error: $message" }
    if {[llength $errors]} { error "[llength $errors] tie cell errors" }
}
