package require json::write
json::write indented 0
source flow/common.tcl

set corner $::env(CHECK_CORNER)
set_thread_count $thread_count

# ONE CORNER
# With two corners loaded, a generated clock's latency mixes them, so each session loads one.
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A SPEF from sign-off's extraction wins. Without one, a routed database is extracted with the
# platform's OpenRCX rules (nominal RC), and an unrouted one is estimated as the flow does. An
# edited copy of a routed database has unrouted nets, so it asks for placement estimates.
set spef $::env(CHECK_SPEF)
set estimate $::env(CHECK_PARASITICS)
set routed_nets 0
set guided_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    } elseif {[llength [$net getGuides]]} {
        incr guided_nets
    }
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
if {$spef ne ""} {
    if {![file readable $spef]} {
        error "cannot read $spef"
    }
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$estimate eq "placement"} {
    estimate_parasitics -placement
    set parasitics "estimated from placement, as asked"
} elseif {$routed_nets} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set spef_copy $::env(CHECK_WORK)/$corner.spef
    write_spef $spef_copy
    read_spef $spef_copy
    set parasitics "extracted from $routed_nets routed nets with the platform's OpenRCX rules (nominal RC)"
} elseif {$guided_nets} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routing guides of $guided_nets nets"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# LATENCIES
set sinks {}
set sink_nets {}
dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set inst [$pin instance]
        set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
        lappend sinks [json::write object clock [json::write string $clock] \
            pin [json::write string [get_full_name $pin]] macro $macro \
            latency [sta::time_sta_ui [dict get $corners $corner]]]
        dict set sink_nets [[sta::sta_to_db_pin $pin] getNet] 1
    }
}

# ANNOTATION
# Every clock net into the core and every net into a sink must carry parasitics, or its wire
# would count as zero. The forwarded clock's net from its pad to the bond pad feeds no sink.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_drivers {}
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match Found* $line]} {
        dict set unannotated_drivers $line 1
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no count"
}
set unannotated {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![dict exists $sink_nets $net]} continue
    set inside 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isCore] || [$master isBlock])} {
            set inside 1
        }
    }
    if {!$inside} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && [dict exists $unannotated_drivers [get_full_name $pin]]} {
            lappend unannotated [$net getName]
        }
    }
}

set unannotated_names {}
foreach name [lrange $unannotated 0 9] {
    lappend unannotated_names [json::write string $name]
}
set channel [open $::env(CHECK_JSON) w]
puts $channel [json::write object corner [json::write string $corner] \
    parasitics [json::write string $parasitics] \
    unannotated_clock_nets [llength $unannotated] \
    unannotated_examples [json::write array {*}$unannotated_names] \
    sinks [json::write array {*}$sinks]]
close $channel
