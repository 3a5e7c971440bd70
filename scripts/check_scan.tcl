# Scan chain check
source flow/settings.tcl
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "pass $message"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "CHECK scan chains of $::env(CHECK_DB)"

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getNet] }
    }
    return NULL
}

# Find the scan flops and scan outputs that a net reaches through repeaters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                lappend pending [output_of $inst]
            }
        }
    }
    return $found
}

# Find the clock port behind a clock pin, through the tree and the clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Trace each chain from its scan input to its scan output
set chained [dict create]
set lengths {}
set traced {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    if {$term eq "NULL"} { fail "no port scan_in\[$index\]"; continue }
    set net [$term getNet]
    set members {}
    set ending ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index breaks after [llength $members] flops: [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} { set ending $item; break }
        if {[dict exists $chained [$item getName]]} { fail "chain $index meets [$item getName] again"; break }
        dict set chained [$item getName] $index
        lappend members $item
        set net [[$item findITerm Q] getNet]
    }
    lappend traced $members
    if {$ending ne "scan_out\[$index\]"} { fail "chain $index ends at '$ending'"; continue }

    # Check that the chain stays in one clock domain
    set expected [expr {$index == $scan_chain_count - 1 ? "ring_clk" : "clk"}]
    set clocks [lsort -unique [lmap inst $members {clock_port $inst}]]
    if {$clocks ne [list $expected]} { fail "chain $index is clocked by $clocks, not $expected" } \
    else { pass "chain $index has [llength $members] flops on $expected" }

    # Check that no chain ends on a synchronizer's first stage
    if {[llength $members] && [string match *first_stage* [[lindex $members end] getName]]} {
        fail "chain $index ends on [[lindex $members end] getName]"
    }
    if {$expected eq "clk"} { lappend lengths [llength $members] }
}

# Check that every scan flop is on a chain and the core chains are balanced
set flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $chained [$inst getName]]} {
        if {[incr missing] <= 5} { fail "[$inst getName] is on no chain" }
    }
}
if {[dict size $chained] != $flops} { fail "[dict size $chained] of $flops scan flops are on chains" } \
else { pass "all $flops scan flops are on chains" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    fail "core chain lengths $lengths"
} else {
    pass "core chain lengths $lengths"
}

# Check the chain order report for the shift simulation
set report_name [file join [file dirname $::env(CHECK_DB)] reports scan_chains.txt]
if {![file exists $report_name]} {
    fail "no chain report $report_name"
} else {
    set file [open $report_name]
    set listed {}
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> index]} {
            lappend listed {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            lset listed end [concat [lindex $listed end] [list $name]]
        } else {
            fail "unread line in the chain report: $line"
        }
    }
    close $file
    set order [lmap members $traced {lmap inst $members {$inst getName}}]
    if {$listed ne $order} { fail "chain report differs from the traced chains" } else { pass "chain report matches the traced chains" }
}

if {$failures} {
    puts "CHECK scan chains: $failures failures"
    exit 1
}
puts "CHECK scan chains: passes"
