# Scan netlist and chain list
set database $::env(SCAN_DB)
set chain_report $::env(SCAN_CHAINS)
set out $::env(SCAN_OUT)

proc stop {message {code 1}} {
    puts "SCAN_NETLIST ERROR $message"
    exit $code
}

read_db $database
set block [ord::get_db_block]
puts "scan_netlist: read $database ([llength [$block getInsts]] instances)"

# Parse the chain report
# Every line is a chain header or an indented flop name, and each header's length must match
# the flops listed under it.
set chains {}
set file [open $chain_report]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$} $line -> index clock length in_index out_index]} {
        if {$index != [llength $chains] || $in_index != $index || $out_index != $index} {
            stop "line $number: chain $index out of order or on the wrong ports: '$line'"
        }
        if {$clock ni {clk ring_clk}} { stop "line $number: unknown clock '$clock'" }
        lappend chains [list $clock $length {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
        lset chains end 2 [concat [lindex $chains end 2] [list $name]]
    } else {
        stop "line $number: cannot parse '$line'"
    }
}
close $file
if {[llength $chains] != 8} { stop "$chain_report lists [llength $chains] chains, not 8" }

# Match every listed flop to a scan flop of the database
set problems 0
set listed [dict create]
set index 0
foreach chain $chains {
    lassign $chain clock length members
    if {[llength $members] != $length} {
        stop "chain $index header gives $length flops but lists [llength $members]"
    }
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "SCAN_NETLIST PROBLEM chain $index lists $name, which is not in the database"
            incr problems
        } elseif {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            puts "SCAN_NETLIST PROBLEM chain $index lists $name, a [[$inst getMaster] getName]"
            incr problems
        }
        if {[dict exists $listed $name]} {
            puts "SCAN_NETLIST PROBLEM $name is listed twice"
            incr problems
        }
        dict set listed $name $index
    }
    puts "scan_netlist: chain $index on $clock, $length flops"
    incr index
}

# Find scan flops that no chain lists
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $listed [$inst getName]]} {
        puts "SCAN_NETLIST PROBLEM [$inst getName] is in no chain"
        incr problems
    }
}
puts "scan_netlist: $scan_flops scan flops in the database, [dict size $listed] in the report"

# Write the chain table for the bench
set file [open $out/chains.txt w]
set index 0
foreach chain $chains {
    puts $file "$index [lindex $chain 0] [lindex $chain 1]"
    incr index
}
close $file

# Write the netlist without fill, decap and antenna cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v
puts "scan_netlist: wrote $out/netlist.v without [llength $physical] physical masters"

# Stop on a mismatch only now, so the bench still shows what the simulation makes of it
if {$problems} { stop "$problems flops of the report and the database do not match" 3 }
puts "SCAN_NETLIST OK"
