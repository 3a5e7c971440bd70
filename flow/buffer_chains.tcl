# Runs of rebuffer cells

# List the rebuffer cells that sit in runs of single-fanout buffers of at least this length
proc buffer_chains {minimum} {
    set next {}
    set fed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set fed [[lindex $loads 0] getName] 1
        }
    }
    set names {}
    dict for {head successor} $next {
        if {[dict exists $fed $head]} continue
        set run [list $head]
        while {[dict exists $next [lindex $run end]]} { lappend run [dict get $next [lindex $run end]] }
        if {[llength $run] >= $minimum} { lappend names {*}$run }
    }
    return $names
}
