# Scan flop replacement
source flow/open.tcl
open_stage 2_3_pins
set block [ord::get_db_block]

# Count the flops before replacement
proc count_flops {} {
    set plain 0
    set scan 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $name]} { incr scan } elseif {[string match sg13g2_df* $name]} { incr plain }
    }
    return [list $plain $scan]
}
lassign [count_flops] plain scan
puts "SCAN before replacement: $plain plain flops, $scan scan flops"

# Replace every flop by its scan twin, one domain to a chain
set_dft_config -max_chains $scan_chain_count -clock_mixing no_mix
report_dft_config
scan_replace

# Check that no plain flop is left
lassign [count_flops] plain scan
puts "SCAN after replacement: $plain plain flops, $scan scan flops"
if {$plain} { error "$plain flops have no scan twin" }

# Drive every scan enable from the scan_en port
# The scan data inputs stay open until the chains are stitched after placement.
set enable [$block findNet scan_en]
if {$enable eq "NULL"} { error "no scan_en net" }
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $enable
    }
}

save_stage 2_4_scan
