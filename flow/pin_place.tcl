# Pin placement
source flow/open.tcl
open_stage 2_2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# List the ports of one signal, a bus in ascending bit order
proc signal_ports {signal} {
    set ports {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {$name eq $signal} { lappend ports [list -1 $name] }
        if {[regexp "^[string map {\[ \\\[} $signal]\\\[(\\d+)\\\]\$" $name -> bit]} { lappend ports [list $bit $name] }
    }
    if {![llength $ports]} { error "no port $signal" }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

proc layer_width {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    return [ord::dbu_to_microns [$layer getWidth]]
}

# Order the north pins west to east by interface, each bus in ascending bit order
set north {}
foreach interface $north_interfaces {
    set group {}
    foreach signal $north_signals {
        if {[string match $interface* $signal]} { lappend group {*}[signal_ports $signal] }
    }
    lappend north $group
}
set north_count [llength [concat {*}$north]]
set span [expr {$core_urx - $core_llx - ([llength $north] - 1) * $interface_gap_um}]
set pitch [expr {floor($span / $north_count / $track_pitch_x_um) * $track_pitch_x_um}]
puts "PINS $north_count north pins at a pitch of $pitch um"

# Place the north pins on the vertical pin layer
set width [layer_width $north_pin_layer]
set x [expr {ceil($core_llx / $track_pitch_x_um) * $track_pitch_x_um}]
foreach group $north {
    foreach name $group {
        place_pin -pin_name $name -layer $north_pin_layer -location [list $x [expr {$die_top - $pin_length_um / 2}]] \
            -pin_size [list $width $pin_length_um] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    set x [expr {ceil(($x + $interface_gap_um) / $track_pitch_x_um) * $track_pitch_x_um}]
}

# Place the west pins in the north band, top down, on the horizontal pin layer
set west [concat {*}[lmap signal $west_signals {signal_ports $signal}]]
set width [layer_width $west_pin_layer]
set pitch [expr {floor(($north_band_um - 2 * $macro_keepout_um) / [llength $west] / $track_pitch_y_um) * $track_pitch_y_um}]
set y [expr {floor(($core_ury - $macro_keepout_um) / $track_pitch_y_um) * $track_pitch_y_um}]
puts "PINS [llength $west] west pins at a pitch of $pitch um"
foreach name $west {
    place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_length_um / 2}] $y] \
        -pin_size [list $pin_length_um $width] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# Check that every port is placed
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { error "port [$term getName] has no pin" }
}

save_stage 2_3_pins
