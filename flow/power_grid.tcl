# Power grid
source flow/open.tcl
open_stage 2_4_scan

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on the top straps
# The rails join the TopMetal1 straps through via stacks. Metal5 straps run east-west like the
# rails, so they could join them only where they lie on top, and pdngen refuses such a grid.
# Metal5 straps are therefore laid over the SRAMs alone, where they cross the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $supply_width_um -pitch $supply_pitch_um -offset $supply_offset_um
add_pdn_connect -grid core -layers [list $rail_layer $supply_pin_layer]

# Cross the SRAM supply pins on Metal4 with straps of their own
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer -width $sram_strap_width_um -pitch $sram_strap_pitch_um -offset [expr {$sram_strap_pitch_um / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $supply_pin_layer]

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_5_grid
