proc note {text} {
    tee -file $::report -append [list puts $text]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Loads of a net that are not antenna diodes.
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?dfrbpq?_[0-9]$} [[$inst getMaster] getName]]
}

# Legalizes every cell that is not in the start database, with the released cells locked, and
# gives them their status back. Stops the stage if a released cell moved. New cells keep two sites
# free on each side, since packed into the free sites around their cones they fill those rows and
# leave the router no pin access.
proc legalize_new_cells {} {
    global released
    set block [ord::get_db_block]
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released $name]} {
            dict set status $name [$inst getPlacementStatus]
            if {[$inst getPlacementStatus] ni {FIRM COVER}} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
            dpl::set_padding_inst $inst 2 2
        }
    }
    detailed_placement
    dict for {name value} $status {
        set inst [$block findInst $name]
        $inst setPlacementStatus $value
        if {[$inst getLocation] ne [lindex [dict get $released $name] 1]} {
            utl::error FLW 205 "Released cell $name moved in the ECO."
        }
        if {[[$inst getMaster] getName] ne [lindex [dict get $released $name] 0]} {
            utl::error FLW 214 "Released cell $name was resized in the ECO."
        }
    }
}

# Holds every released cell, and every net that a released cell drives, for repair, so that it
# buffers and sizes only what the ECO added. A released cell that takes a net of a new cell (a
# changed register's D, a chain flop after a new one) stays free, since repair cannot buffer a net
# with a held load; legalization stops the stage if such a cell was resized. Returns the number of
# nets left free.
proc hold_released {hold} {
    global released
    set block [ord::get_db_block]
    set free_nets {}
    set free_loads {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![dict exists $released [[$driver getInst] getName]]} {
            lappend free_nets $net
            foreach iterm [$net getITerms] {
                dict set free_loads [[$iterm getInst] getName] 1
            }
            continue
        }
        $net setDoNotTouch $hold
    }
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && !($hold && [dict exists $free_loads [$inst getName]])} {
            $inst setDoNotTouch $hold
        }
    }
    return [llength $free_nets]
}

# ROUTING
# The router's passes are capped at 48, as in the released ECO stage; a marker left at the cap is
# in reports/9_1_eco_drc.rpt, and sign-off's routing and decks checks fail on it.
set route_iterations 47
proc route {} {
    global report_dir route_iterations
    detailed_route -output_drc $report_dir/9_1_eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations
}

proc route_markers {} {
    set file $::report_dir/9_1_eco_drc.rpt
    if {![file exists $file]} {
        utl::error FLW 213 "Router report $file is missing."
    }
    set f [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $f]]
    close $f
    return $count
}

# PARASITICS
# As in the released ECO stage: the nominal extraction, with the capacitance scaled by 1.12 for the
# slow corner and 0.88 for the fast one, as sign-off does.
proc extract_routed {name} {
    global result_dir
    if {[info exists ::rc_adjusted]} {
        adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $result_dir/$name.spef
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $result_dir/${name}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    set ::rc_adjusted 1
    write_spef $result_dir/${name}_fast.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $result_dir/${name}_$corner.spef
    }
}

proc slack_summary {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            note [format "%s %s %s: worst slack %.3f ns, tns %.3f ns" $label $corner $side $wns $tns]
        }
    }
}

# LAYERS
# As at the released ECO stage: signal nets on Metal2 to TopMetal2, clock nets from Metal3.
proc set_eco_layers {} {
    set_routing_layers -signal Metal2-TopMetal2 -clock Metal3-TopMetal2
    set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
