# Layout picture
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_final"}]
read_db $build/$stage.odb

# Show cells, macros and signal wiring, without fill or the supply grid
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width WIDTH PATH
}

# Render it offscreen in the GUI's event loop
gui::show [string map [list WIDTH $layout_image_width PATH $build/reports/layout_$stage.png] $view] false
