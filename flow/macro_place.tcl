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

# Record a channel, its open mouths and the edges that carry SRAM pins
set channels {}
proc add_channel {x1 y1 x2 y2 mouths pin_edges} {
    lappend ::channels [list $x1 $y1 $x2 $y2 $mouths $pin_edges]
}

# Place two facing pairs in a column from the top, pins towards each channel
proc place_column {banks x top mouth} {
    set height [height_of [lindex $banks 0]]
    set width [width_of [lindex $banks 0]]
    foreach {upper lower} $banks {
        lassign [place_bank $upper $x [expr {$top - $height}] R0] upper_x upper_y
        lassign [place_bank $lower $x [expr {$upper_y - $::channel_um - $height}] MX] lower_x lower_y
        add_channel $x [expr {$lower_y + $height}] [expr {$x + $width}] $upper_y $mouth {south north}
        set top [expr {$lower_y - $::back_to_back_um}]
    }
    return [expr {$top + $::back_to_back_um}]
}

# Place the record buffer as the west column under the north band
set column_top [expr {$core_ury - $north_band_um}]
set record_banks [find_banks u_record_buffer 4]
set column_bottom [place_column $record_banks $core_llx $column_top east]
set west_right [expr {$core_llx + [width_of [lindex $record_banks 0]]}]

# Place the co-located row buffers as the east column
set fetch_banks [find_banks u_fetch 4]
set east_x [expr {$core_urx - [width_of [lindex $fetch_banks 0]]}]
place_column $fetch_banks $east_x $column_top west

# Place the motion stage banks in the south-west and south-east corners, pins up
# Under the columns each bank faces the back of the lowest column strip across a channel that
# opens onto the spine. At the south end of the spine the pair left only 70 um wide passages
# between the corners and the spine, and the corners' logic overflowed them (route-2).
set motion_banks [find_banks u_motion_writer 2]
set motion_height [height_of [lindex $motion_banks 0]]
foreach bank $motion_banks x [list $core_llx $east_x] mouth {east west} {
    lassign [place_bank $bank $x $core_lly MX] bank_x bank_y
    add_channel $bank_x [expr {$bank_y + $motion_height}] [expr {$bank_x + [width_of $bank]}] $column_bottom $mouth south
}

# Place the validity bitmap as a 2 x 2 cluster at the south end of the spine
set validity_banks [find_banks u_validity 4]
set narrow_width [width_of [lindex $validity_banks 0]]
set narrow_height [height_of [lindex $validity_banks 0]]
set cluster_width [expr {2 * $narrow_width + $back_to_back_um}]
set cluster_x [snap [expr {($west_right + $east_x - $cluster_width) / 2}] $manufacturing_grid_um 0]
foreach {bank column} {2 0 3 1} {
    set x [expr {$cluster_x + $column * ($narrow_width + $back_to_back_um)}]
    set lower_y [lindex [place_bank [lindex $validity_banks $bank] $x $core_lly MX] 1]
}
foreach {bank column} {0 0 1 1} {
    set x [expr {$cluster_x + $column * ($narrow_width + $back_to_back_um)}]
    set upper_y [lindex [place_bank [lindex $validity_banks $bank] $x [expr {$lower_y + $narrow_height + $narrow_channel_um}] R0 ceil] 1]
}
add_channel $cluster_x [expr {$lower_y + $narrow_height}] [expr {$cluster_x + $cluster_width}] $upper_y {east west} {south north}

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

# Keep each channel to the cells of its SRAMs
# Rows along each pin edge stay open for the capture flops, hold cells and input drivers, and
# the rest is blocked. The SRAMs block Metal1 to Metal4, so other logic in a channel reaches the
# rest of the block only by a detour round the macro column (exp-1: 334 um nets routed with 0.25 pF).
set strip_um [expr {$channel_pin_rows * $row_height_um + $macro_keepout_um}]
foreach channel $channels {
    lassign $channel x1 y1 x2 y2 mouths pin_edges
    set low [expr {"south" in $pin_edges ? $y1 + $strip_um : $y1}]
    set high [expr {"north" in $pin_edges ? $y2 - $strip_um : $y2}]
    if {$high - $low > $row_height_um} {
        create_blockage -region [list $x1 $low $x2 $high]
        puts "CHANNEL [format %.1f $x1] [format %.1f $y1] [format %.1f $x2] [format %.1f $y2] blocked between [format %.1f $low] and [format %.1f $high]"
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
