# Floorplan
source flow/open.tcl

# Read the synthesized netlist
read_libraries
read_physical
read_verilog $build/1_synth.v
link_design $design
setup_timing $repair_period_ns

# Sum the cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core that the areas give at the starting utilization, for the record
set derived_area [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_height [expr {sqrt($derived_area / $aspect_ratio)}]
set derived_width [expr {$aspect_ratio * $derived_height}]
puts "FLOORPLAN standard cells [format %.0f $cell_area] um2, $macro_count macros [format %.0f $macro_area] um2"

# Take the core from the outline at RTL freeze
set margin_x [expr {ceil($die_margin_um / $site_width_um) * $site_width_um}]
set margin_y [expr {ceil($die_margin_um / $row_height_um) * $row_height_um}]
set sites [expr {round(($die_width_um - 2 * $margin_x) / $site_width_um)}]
set rows [expr {round(($die_height_um - 2 * $margin_y) / $row_height_um)}]
set core_width [expr {$sites * $site_width_um}]
set core_height [expr {$rows * $row_height_um}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {abs($die_width - $die_width_um) > 0.001 || abs($die_height - $die_height_um) > 0.001} {
    error "the frozen die $die_width_um x $die_height_um um is off the site and row grid with its margins"
}
puts "FLOORPLAN core [format %.2f $core_width] x [format %.2f $core_height] um ($sites sites, $rows rows), die [format %.2f $die_width] x [format %.2f $die_height] um"

# Check that the macro columns and the spine fit
set wide_master [[ord::get_db] findMaster [lindex $sram_masters 0]]
set narrow_master [[ord::get_db] findMaster [lindex $sram_masters 1]]
set wide_width [ord::dbu_to_microns [$wide_master getWidth]]
set wide_height [ord::dbu_to_microns [$wide_master getHeight]]
set narrow_height [ord::dbu_to_microns [$narrow_master getHeight]]
set pair_height [expr {2 * $wide_height + $channel_um}]
set needed_width [expr {3 * $wide_width + 2 * $spine_clearance_um}]
set needed_height [expr {$north_band_um + 2 * $pair_height + 2 * $back_to_back_um + 2 * $narrow_height + $channel_um}]
puts "FLOORPLAN macro columns and spine need [format %.1f $needed_width] x [format %.1f $needed_height] um"
if {$core_width < $needed_width || $core_height < $needed_height} {
    error "the core does not hold the macro columns and the spine"
}

# Stop where the synthesized area no longer fits the outline at the starting utilization
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "FLOORPLAN utilization [format %.1f [expr {100 * $utilization}]]%, derived core [format %.1f $derived_width] x [format %.1f $derived_height] um"
if {abs($utilization - $target_utilization) > 0.01} {
    error "utilization [format %.1f [expr {100 * $utilization}]]% is off the starting [format %.0f [expr {100 * $target_utilization}]]% by more than a point"
}

# Create the die, core and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Create routing tracks on the cell grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x_um -y_offset 0 -y_pitch $track_pitch_y_um
}
make_tracks $supply_pin_layer -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block target_utilization $target_utilization

save_stage 2_1_floorplan
