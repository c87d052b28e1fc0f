source flow/open.tcl
read_stage 7_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# LAYERS
# Clock nets stay on the layers that the tree stage estimated them on.
set clock_layers {Metal3 Metal4 Metal5}
set_routing_layers -signal [join $signal_layers -] -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
set_wire_rc -clock -layers $clock_layers

# TRACKS
# The floorplan stage laid Metal1 to Metal5 on the cells' grid (0.48 um by 0.42 um); the stage
# fails if that grid is gone.
set block [ord::get_db_block]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x_pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set y_pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
    puts "tracks $layer: x pitch [ord::dbu_to_microns $x_pitch] um, y pitch [ord::dbu_to_microns $y_pitch] um"
    if {[ord::dbu_to_microns $x_pitch] != $x_track_pitch || [ord::dbu_to_microns $y_pitch] != $y_track_pitch} {
        utl::error FLW 80 "Tracks on $layer are not on the cells' grid."
    }
}

# GLOBAL ROUTING
# Crowding Metal2 slows detailed routing most, so it keeps the largest share in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
tee -file $report_dir/8_global_route_log.txt {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/8_congestion.rpt}

# REPORTS
# The forwarded outputs are timed one corner at a time, as after the tree.
estimate_parasitics -global_routing
set tx_outputs [get_ports {host_tx_valid host_tx_data[*]}]
set_false_path -to $tx_outputs
set report $report_dir/8_global_route.txt
tee -file $report {report_design_area}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        tee -file $report -append [list puts [format "%s %s: worst slack %.3f ns, tns %.3f ns" $corner $side $wns $tns]]
    }
}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3}

write_stage 8_global_route
