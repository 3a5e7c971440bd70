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
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef
read_sdc $handoff/${design}_$mode.sdc

# Every net with a driver and a load has parasitics from the SPEF
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "no parasitic annotation count" }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} { error "no partial annotation count" }
if {$unannotated || $partial} { error "$unannotated nets without and $partial with partial parasitics from the SPEF" }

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
