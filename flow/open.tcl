# Kit views and stage databases
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $thread_count

proc sram_view {master kind corner} {
    foreach folder $::sram_views {
        set view [expr {$kind eq "lef" ? "$folder/lef/$master.lef" : "$folder/lib/${master}_$corner.lib"}]
        if {[file exists $view]} { return $view }
    }
    error "no $kind view of $master"
}

proc read_libraries {} {
    define_corners {*}$::corner_names
    foreach corner $::corner_names {
        read_liberty -corner $corner $::cell_lib($corner)
        foreach master $::sram_masters {
            read_liberty -corner $corner [sram_view $master lib $::macro_corner($corner)]
        }
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters { read_lef [sram_view $master lef {}] }
}

# Read the functional constraints at a given core period, with wire parasitics and cell limits
proc setup_timing {period} {
    set ::PERIOD $period
    read_sdc $::func_sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc open_stage {name {period ""}} {
    read_libraries
    read_db $::build/$name.odb
    setup_timing [expr {$period eq "" ? $::repair_period_ns : $period}]
}

proc save_stage {name} {
    write_db $::build/$name.odb
}
