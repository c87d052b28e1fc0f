source flow/open.tcl
read_stage 7_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# LAYERS
# Clock wires are estimated on Metal3 to Metal5, as at the tree stage, and routed on Metal3 to
# TopMetal2. The global router routes every net up to the highest layer of the two ranges, so
# signal nets reach TopMetal1 and TopMetal2 too (388 core nets in the trial); the detailed
# router follows the guides. The two top layers carry only the supply mesh, 3.2 um straps at a
# 75.6 um pitch. On Metal3 to Metal5 alone, run G3's top-tree branch clktree_row2_0_net, a straight
# 548 um run up the column gap beside the centre, took 2,575 um of guides round the crowded gap and
# the sinks spread from 3.124 to 4.046 ns at slow on one global route of run G3's tree database;
# with the top layers open the branch took 751 um and the sinks spread from 3.039 to 3.622 ns, and
# the route needed 3 extra iterations for overflow instead of 12 (runs/clock_layers.rst).
set clock_layers {Metal3 Metal4 Metal5}
set clock_route_layers Metal3-TopMetal2
set_routing_layers -signal [join $signal_layers -] -clock $clock_route_layers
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

# MACRO ANTENNAS
# The SRAM abstracts carry no antenna areas, so the router cannot see a gate behind a macro pin.
# Every macro input and every gate that a macro output drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {iterm name x y} {
    global diode_master diodes
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set outward [expr {2 * $y > [$macro_box yMin] + [$macro_box yMax] ? [$macro_box yMax] + 20000 : [$macro_box yMin] - 20000}]
            place_diode $iterm antenna_[$inst getName]_$pin $x $outward
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isBlock]} continue
                lassign [$load_inst getLocation] x y
                place_diode $load antenna_[$load_inst getName]_[[$load getMTerm] getName] $x $y
            }
        }
    }
}
puts "macro antenna diodes: $diodes"
global_connect
detailed_placement

# GLOBAL ROUTING
# Crowding Metal2 slows detailed routing most, so it keeps the largest share in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# Over the SRAMs, nets keep off Metal4 and half of TopMetal1 (flow/sram_regions.tcl).
source flow/sram_regions.tcl
keep_routes_off_srams $block
tee -file $report_dir/8_global_route_log.txt {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/8_congestion.rpt}
estimate_parasitics -global_routing

# TIMING REPAIR
# The forwarded outputs are timed one corner at a time, as after the tree.
set tx_outputs [get_ports {host_tx_valid host_tx_data[*]}]
set_false_path -to $tx_outputs
set report $report_dir/8_global_route.txt
file delete -force $report
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        tee -file $report -append [list puts [format "before repair %s %s: worst slack %.3f ns" $corner $side $wns]]
    }
}
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}

# Each step's time goes to the log: run F6's stage passed its limit in hold repair.
proc timed {label command} {
    set start [clock milliseconds]
    uplevel 1 $command
    puts [format "time %s: %.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Routed clock wires detour round the macros and move branches apart again, so the branches are
# balanced once more on the routed estimate.
source flow/clock_balance.tcl
set core_clk_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set balance_window 0.3
timed "clock balance" {set balance_buffers [balance_clock_tree core_clk slow $core_clk_root $balance_window 0.12 sg13g2_buf_8 8 -global_routing]}
# The branch balance and the routed estimate move the core_clk mean, so the ADC test tap follows it
# (see the tree stage). From global route to the final extraction run F4's offset grew by 0.38 ns at
# slow (0.50 to 0.88 ns, by this measure: the core mean 3.83 to 3.74 ns, the ADC tree's mean 1.47
# to 1.30 ns) and by 0.27 ns at fast, so the tap aims 0.35 ns late here.
timed "ADC test tap" {set adc_tap_buffers [tune_adc_test_tap slow -0.35 0.12 sg13g2_buf_8 16 -global_routing]}
# The receive registers aim at the mean itself: on run G1, with no trim, their offset read 0.859 ns
# on this stage's estimate (after the branch balance) and 0.828 ns at sign-off, so it hardly moves
# from here to the final extraction. On the tree stage's placement estimate it read 0.395 ns.
timed "receive test tap" {set rx_tap_buffers [tune_rx_test_tap slow 0.0 0.12 sg13g2_buf_8 16 -global_routing]}

# Repair legalizes after every move in incremental routing, which took over 20 minutes at this
# size, so repair runs on the routed estimate and the design is routed again afterwards.
# Slew, capacitance and fanout are repaired here on the routed estimate, since the ECO leaves them
# alone; run F1 ended with 502 slew and 12 capacitance misses at slow. The setup margin of 0.3 ns
# covers sign-off's slow extraction, whose capacitance is 12% above the flow's nominal one: run F1's
# flow read +0.286 ns after the ECO where sign-off read -0.272 ns.
# sg13g2_buf_1 is kept out of repair: in run F3's first global route, repair_design put it at the
# end of buffer trees onto SRAM bit-mask pins (1.0 ns slew at slow against the macro's 0.6 ns).
# Slew and capacitance get 20% of margin for the same extraction step and for the routes' detours.
set_dont_use sg13g2_buf_1
timed "repair_design" {repair_design -max_utilization 70 -slew_margin 20 -cap_margin 20}
timed "setup repair" {repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70}
timed "hold repair" {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20 -max_utilization 70}
timed "legalization" {detailed_placement}
tee -file $report_dir/8_global_route_log.txt -append {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/8_congestion.rpt}
estimate_parasitics -global_routing
set repair_cells 0
set repair_area 0.0
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        incr repair_cells
        set master [$inst getMaster]
        set repair_area [expr {$repair_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# ROUTER ANTENNA REPAIR
tee -file $report_dir/8_antenna.txt {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20}
tee -file $report_dir/8_antenna.txt -append {check_antennas}

# REPORTS
tee -file $report -append {report_design_area}
tee -file $report -append [list puts "macro antenna diodes: $diodes"]
tee -file $report -append [list puts "repair at global route: $repair_cells cells, [format %.1f $repair_area] um^2"]
tee -file $report -append [list puts "branch balance at global route: $balance_buffers buffers"]
tee -file $report -append [list puts "ADC test tap at global route: $adc_tap_buffers delay buffers"]
tee -file $report -append [list puts "receive test tap at global route: $rx_tap_buffers delay buffers"]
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
