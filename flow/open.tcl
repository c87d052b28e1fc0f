source flow/common.tcl
source flow/plan.tcl

set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $thread_count

proc read_libraries {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_stage {name} {
    global result_dir
    read_libraries
    read_db $result_dir/$name.odb
    set_routing_layers -signal [join $::signal_layers -]
}

proc write_stage {name} {
    global result_dir
    write_db $result_dir/$name.odb
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
