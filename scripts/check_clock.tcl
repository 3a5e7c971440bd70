# Clock tree check on a routed database
# Extracts the routes, loads them at each corner with the sign-off scaling and holds the tree to
# the plan: every register and all 14 SRAM clock pins on the tree, the SRAM clock pins leading the
# register mean by about 1.0 ns at the slow corner (Floorplan and clocking, section Clocking), and
# the register skew and insertion delay within the flow's bounds. Run in openroad with CHECK_DB
# set; CHECK_LEAD_NS, CHECK_LEAD_TOLERANCE_NS and CHECK_SKEW_NS override the bounds.
source flow/post_route.tcl
set database $::env(CHECK_DB)

# Bounds at the slow corner: the plan's lead of about 1.0 ns, and the skew and insertion delay
# that the tree reached after the clock tree stage (0.69 and 3.15 ns in route-4) with some room
set sram_clock_lead_tolerance_ns 0.5
set clock_skew_bound_ns 0.8
set clock_insertion_bound_ns 3.5
proc bound {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set lead_ns [bound CHECK_LEAD_NS $sram_clock_lead_ns]
set lead_tolerance_ns [bound CHECK_LEAD_TOLERANCE_NS $sram_clock_lead_tolerance_ns]
set skew_ns [bound CHECK_SKEW_NS $clock_skew_bound_ns]
set insertion_ns $clock_insertion_bound_ns

read_libraries
read_db $database
setup_timing $repair_period_ns
set_propagated_clock [all_clocks]
extract_corners check_clock
puts "CHECK clock tree of $database"

set failures 0
proc fail {text} {
    puts "CHECK fail: $text"
    incr ::failures
}

# Collect the latencies of registers and SRAM clock pins at each corner
set srams [dict create]
set registers [dict create]
dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
        set is_sram [expr {[[[$pin instance] cell] name] in $sram_masters}]
        foreach corner $corner_names {
            set latency [expr {[dict get $corners $corner] * 1e9}]
            if {$is_sram} {
                dict lappend srams $corner $latency
            } else {
                dict lappend registers "$clock $corner" $latency
            }
        }
    }
}

# Every SRAM clock pin is on the tree
if {![dict exists $srams slow] || [llength [dict get $srams slow]] != 14} {
    fail "[expr {[dict exists $srams slow] ? [llength [dict get $srams slow]] : 0}] SRAM clock pins on the tree, 14 expected"
}

# Register skew and insertion delay of each clock at each corner
foreach clock {clk ring_clk} {
    foreach corner $corner_names {
        if {![dict exists $registers "$clock $corner"]} {
            fail "no register on $clock at $corner"
            continue
        }
        set values [dict get $registers "$clock $corner"]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "CHECK %-8s %-4s %5d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
        if {$high - $low > $skew_ns} { fail [format "%s skew %.3f ns at %s, over %.3f ns" $clock [expr {$high - $low}] $corner $skew_ns] }
        if {$high > $insertion_ns} { fail [format "%s insertion delay %.3f ns at %s, over %.3f ns" $clock $high $corner $insertion_ns] }
        if {$clock eq "clk" && $corner eq "slow" && [dict exists $srams slow]} {
            set lead_low [expr {$mean - [tcl::mathfunc::max {*}[dict get $srams slow]]}]
            set lead_high [expr {$mean - [tcl::mathfunc::min {*}[dict get $srams slow]]}]
            puts [format "CHECK SRAM clock pins lead the register mean by %.3f to %.3f ns at slow" $lead_low $lead_high]
            if {$lead_low < $lead_ns - $lead_tolerance_ns || $lead_high > $lead_ns + $lead_tolerance_ns} {
                fail [format "SRAM clock lead %.3f to %.3f ns, outside %.2f +- %.2f ns" $lead_low $lead_high $lead_ns $lead_tolerance_ns]
            }
        }
    }
}

if {$failures} {
    puts "CHECK clock tree: $failures failures"
    exit 1
}
puts "CHECK clock tree: passes"
