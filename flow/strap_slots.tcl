# Metal5 routing blockages over the dead-end slots at the SRAMs' north and south edges
#
# Over an SRAM the layers below the strap layer are the macro's, so a wire on the strap layer
# there can leave only east or west, along the slot between two straps. The global router's cell
# row that holds a macro's north or south edge also holds channel tracks, where a wire can turn
# down; it counts the slot's tracks in that row as usable and sends wires through them to pins
# in the channel. The detailed router then crosses the edge strap on the strap layer and
# cannot clear the short: 14 shorts with the VSS strap at y 1126.5 to 1128.3 (RB bank 1's north
# edge) stopped a clean routing stage of the route-12 flow, and the same class stopped a route-11
# run at RB bank 0's north edge (y 1451.6).
#
# For each SRAM edge that runs east-west, the strap layer is blocked from the edge inward to the
# inner side of the first strap that lies at least one routing cell height inside the edge, so
# that no routing cell over the edge holds a slot's tracks. The straps are left as they are;
# the abstract is written with every occupied layer blocked over the whole block, so it does
# not change.
# The global router makes its cell grid only when it runs, so the blockages are sized by the
# setting routing_cell_height_um, and check_routing_cell_height stops the stage after the route
# if the router's cells came out taller.
proc block_strap_slots {layer_name} {
    set block [ord::get_db_block]
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "no layer $layer_name" }
    set cell_height [expr {round($::routing_cell_height_um * 1000)}]

    # Horizontal strap shapes on the layer, from the supply nets' special wires
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box getDX] > 10 * [$box getDY]} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set bbox [$inst getBBox]
        lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
        # Straps over this macro, by their lower edge
        set over {}
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sy0 >= $y0 && $sy1 <= $y1 && $sx0 < $x1 && $sx1 > $x0} { lappend over $strap }
        }
        if {[llength $over] < 2} { error "[$inst getName]: [llength $over] straps on $layer_name over it" }
        set over [lsort -integer -index 1 $over]
        # North edge: the highest strap whose lower side lies a routing cell or more below it
        set north {}
        foreach strap [lreverse $over] {
            if {$y1 - [lindex $strap 1] >= $cell_height} { set north [lindex $strap 1]; break }
        }
        # South edge: the lowest strap whose upper side lies a routing cell or more above it
        set south {}
        foreach strap $over {
            if {[lindex $strap 3] - $y0 >= $cell_height} { set south [lindex $strap 3]; break }
        }
        if {$north eq "" || $south eq "" || $south >= $north} {
            error "[$inst getName]: no strap a routing cell inside its north and south edges"
        }
        odb::dbObstruction_create $block $layer $x0 $north $x1 $y1
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $south
        puts [format "STRAP SLOTS %s: %s blocked at y %.2f-%.2f and %.2f-%.2f um" [$inst getName] \
            $layer_name [expr {$north / 1000.0}] [expr {$y1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$south / 1000.0}]]
        incr count 2
    }
    if {!$count} { error "no SRAM found for the strap-slot blockages" }
    puts "STRAP SLOTS $count blockages on $layer_name"
    return $count
}

# Stop when the global router's cells are taller than the blockages allow for
proc check_routing_cell_height {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} { error "no routing cell grid after global routing" }
    set grid_y [$grid getGridY]
    if {[llength $grid_y] < 2} { error "routing cell grid of [llength $grid_y] rows" }
    set height [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / 1000.0}]
    if {$height > $::routing_cell_height_um} {
        error "routing cells $height um tall, the strap-slot blockages allow for $::routing_cell_height_um um"
    }
    puts "STRAP SLOTS routing cells $height um tall, blockages sized for $::routing_cell_height_um um"
}
