# Macro placement
source flow/open.tcl
open_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find the SRAM banks of one unit, ordered by bank number
proc find_banks {unit count} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::sram_masters} continue
        if {[regexp "^${unit}\\.u_bank_(\\d+)\\.u_macro\$" [$inst getName] -> bank]} {
            lappend banks [list $bank $inst]
        }
    }
    if {[llength $banks] != $count} { error "found [llength $banks] SRAM banks in $unit, not $count" }
    return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}

proc snap {value pitch origin {direction floor}} {
    return [expr {$origin + [::tcl::mathfunc::$direction [expr {($value - $origin) / $pitch + ($direction eq "floor" ? 1e-6 : -1e-6)}]] * $pitch}]
}

# Place one bank at a lower-left corner on the manufacturing grid and a row
proc place_bank {inst x y orientation {direction floor}} {
    set x [snap $x $::manufacturing_grid_um 0]
    set y [snap $y $::row_height_um $::core_lly $direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts "MACRO [$inst getName] $orientation at [format %.2f $x] [format %.2f $y]"
    return [list $x $y]
}

proc width_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

# Record a channel between a pin-down strip above and a pin-up strip below
set channels {}
proc add_channel {x1 y1 x2 y2 mouths} {
    lappend ::channels [list $x1 $y1 $x2 $y2 $mouths]
}

# Place two facing pairs in a column from the top, pins towards each channel
proc place_column {banks x top mouth} {
    set height [height_of [lindex $banks 0]]
    set width [width_of [lindex $banks 0]]
    foreach {upper lower} $banks {
        lassign [place_bank $upper $x [expr {$top - $height}] R0] upper_x upper_y
        lassign [place_bank $lower $x [expr {$upper_y - $::channel_um - $height}] MX] lower_x lower_y
        add_channel $x [expr {$lower_y + $height}] [expr {$x + $width}] $upper_y $mouth
        set top [expr {$lower_y - $::back_to_back_um}]
    }
    return [expr {$top + $::back_to_back_um}]
}

# Place the record buffer as the west column under the north band
set column_top [expr {$core_ury - $north_band_um}]
set record_banks [find_banks u_record_buffer 4]
set west_bottom [place_column $record_banks $core_llx $column_top east]
set west_right [expr {$core_llx + [width_of [lindex $record_banks 0]]}]

# Place the validity bitmap as a 2x2 cluster below the record buffer
set validity_banks [find_banks u_validity 4]
set narrow_width [width_of [lindex $validity_banks 0]]
set narrow_height [height_of [lindex $validity_banks 0]]
set upper_y [expr {$west_bottom - $back_to_back_um - $narrow_height}]
foreach {bank column} {0 0 1 1} {
    set x [expr {$core_llx + $column * ($narrow_width + $back_to_back_um)}]
    set upper_y [lindex [place_bank [lindex $validity_banks $bank] $x $upper_y R0] 1]
}
set lower_y [expr {$upper_y - $channel_um - $narrow_height}]
foreach {bank column} {2 0 3 1} {
    set x [expr {$core_llx + $column * ($narrow_width + $back_to_back_um)}]
    set lower_y [lindex [place_bank [lindex $validity_banks $bank] $x $lower_y MX] 1]
}
set cluster_right [expr {$core_llx + 2 * $narrow_width + $back_to_back_um}]
add_channel $core_llx [expr {$lower_y + $narrow_height}] $cluster_right $upper_y east

# Place the co-located row buffers as the east column
set fetch_banks [find_banks u_fetch 4]
set east_x [expr {$core_urx - [width_of [lindex $fetch_banks 0]]}]
place_column $fetch_banks $east_x $column_top west

# Place the motion stage as one pair at the south end of the spine
set motion_banks [find_banks u_motion_writer 2]
set motion_width [width_of [lindex $motion_banks 0]]
set motion_height [height_of [lindex $motion_banks 0]]
set spine_x [expr {($west_right + $east_x - $motion_width) / 2}]
lassign [place_bank [lindex $motion_banks 0] $spine_x $core_lly MX] motion_x lower_y
set upper_y [lindex [place_bank [lindex $motion_banks 1] $motion_x [expr {$lower_y + $motion_height + $channel_um}] R0 ceil] 1]
add_channel $motion_x [expr {$lower_y + $motion_height}] [expr {$motion_x + $motion_width}] $upper_y {east west}

# Check the count of placed macros
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "LOCKED"} { incr placed }
}
if {$placed != 14} { error "placed $placed of 14 SRAM macros" }

# Remove rows under the macros and their keep-out, and slivers between macros
cut_rows -halo_width_x $macro_keepout_um -halo_width_y $macro_keepout_um -row_min_width $min_row_um

# Block the narrow gaps between the backs and sides of neighbouring macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set limit [ord::microns_to_dbu [expr {$back_to_back_um + $row_height_um}]]
foreach first $macros {
    set one [$first getBBox]
    foreach second $macros {
        set other [$second getBBox]
        set x1 [expr {max([$one xMin], [$other xMin])}]
        set x2 [expr {min([$one xMax], [$other xMax])}]
        set gap_y [expr {[$one yMin] - [$other yMax]}]
        if {$x2 > $x1 && $gap_y > 0 && $gap_y <= $limit} {
            create_blockage -region [lmap value [list $x1 [$other yMax] $x2 [$one yMin]] {ord::dbu_to_microns $value}]
        }
        set gap_x [expr {[$other xMin] - [$one xMax]}]
        if {[$one yMin] == [$other yMin] && $gap_x > 0 && $gap_x <= $limit} {
            create_blockage -region [lmap value [list [$one xMax] [$one yMin] [$other xMin] [$one yMax]] {ord::dbu_to_microns $value}]
        }
    }
}

# Keep the channel mouths free for wiring into the spine
foreach channel $channels {
    lassign $channel x1 y1 x2 y2 mouths
    foreach mouth $mouths {
        if {$mouth eq "east"} {
            create_blockage -soft -region [list [expr {$x2 - $mouth_depth_um}] $y1 $x2 $y2]
        } else {
            create_blockage -soft -region [list $x1 $y1 [expr {$x1 + $mouth_depth_um}] $y2]
        }
        puts "MOUTH $mouth of channel [format %.1f $x1] [format %.1f $y1] [format %.1f $x2] [format %.1f $y2]"
    }
}

save_stage 2_2_macros
