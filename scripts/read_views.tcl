# Read a revision's hand-off views back in OpenSTA: netlist, one corner's Liberty of the kit's cells
# and SRAMs, that corner's hand-off SPEF and one mode's hand-off SDC, as a chip would read them.
# Prints and writes the worst setup and hold slack of the mode at the corner; a missing view, an
# unlinked netlist or unannotated nets stop the run with an error.
source flow/open.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set handoff $build/handoff
foreach view [list $handoff/$design.v $handoff/${design}_$corner.spef $handoff/${design}_$mode.sdc] {
    if {![file exists $view]} { error "no hand-off view $view" }
}

read_liberty $cell_lib($corner)
foreach master $sram_masters {
    read_liberty [sram_view $master lib $macro_corner($corner)]
}
# OpenROAD links a netlist against the LEF masters
read_physical
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef
read_sdc $handoff/${design}_$mode.sdc

# Every net with a driver and a load has parasitics from the SPEF, reaching every load
# Drivers of nets without loads (the tree's dummy loads) have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    error "no parasitic annotation counts in: [string range $annotation 0 200]"
}
set loaded 0
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { incr loaded }
}
puts "views: $count unannotated drivers ($loaded with loads), $partial partially annotated"
if {$loaded || $partial} { error "$loaded loaded nets without and $partial with partial parasitics from the SPEF" }

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "views %-5s %-5s setup %7.3f ns  hold %7.3f ns  (%s)" $mode $corner $setup $hold $handoff]
puts $line
file mkdir $build/reports
set file [open $build/reports/views_${mode}_$corner.txt w]
puts $file $line
close $file
report_checks -path_delay max -digits 3 >> $build/reports/views_${mode}_$corner.txt
report_checks -path_delay min -digits 3 >> $build/reports/views_${mode}_$corner.txt
