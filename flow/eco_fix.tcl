source flow/open.tcl
read_stage 9_1_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set clock_route_layers Metal3-TopMetal2
set_routing_layers -signal Metal2-TopMetal2 -clock $clock_route_layers
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set report $report_dir/9_2_eco_fix.txt
file delete -force $report
proc note {text} {
    tee -file $::report -append [list puts $text]
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 140 "Instance $name not found."
    }
    return $inst
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# ADC FIFO READ POINTER HOLD IN SHIFT AND CAPTURE
# Run G9's sign-off read -0.045 ns of hold at fast in shift and capture into the ADC FIFO's four
# first read pointer synchronizer stages, behind the ECO's sg13g2_dlygate4sd3_1 (0.25 ns). A second
# one goes ahead of each. In func these paths are crossings bounded by set_max_delay 10 ns.
set rd_sync_pins [get_pins u_core.u_afe.u_fifo.g_pointer_sync*.u_rd_pointer_sync.stage1_q_reg/D]
if {[llength $rd_sync_pins] != 4} {
    utl::error FLW 144 "Expected 4 ADC FIFO read pointer synchronizer first stages, found [llength $rd_sync_pins]."
}
foreach pin $rd_sync_pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name rd_sync_hold -net_name rd_sync_hold_net
}
note "read pointer synchronizer delay cells added: [llength $rd_sync_pins]"

# OUTPUT BUFFER READ DATA BIT 0
# Sign-off read 66.9 fF on the output buffer macro's B_DOUT[0] against its 64 fF limit, because
# placement put b_read_data[0]_reg 200 um along the macro's edge from the pin, where the other 31
# bits sit within 30 um of theirs. The register goes to the pin's column, just outside the edge.
set macro [find_inst u_core.u_outbuf.u_macro]
set pin_box [[$macro findITerm {B_DOUT[0]}] getBBox]
set register [find_inst {u_core.u_outbuf.b_read_data\[0\]_reg}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_top [[$macro getBBox] yMax]
$register setLocation [$pin_box xMin] [expr {$macro_top + 2 * $row_height}]
$register setPlacementStatus PLACED
note "b_read_data\[0\]_reg moved to the pin of B_DOUT\[0\]"

# FORWARDED CLOCK GATE ANTENNA
# The antenna rounds put no diode on a clock net, and sign-off read the transmit clock gate's CLK
# pin at a cumulative ratio of 240.37 on Metal3 (limit 200). One diode goes beside the gate.
set gate [find_inst u_core.u_pkt.u_tx_clock_gate.u_cell]
set clock_net [[$gate findITerm CLK] getNet]
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] antenna_tx_clock_gate]
[$diode findITerm A] connect $clock_net
set gate_box [$gate getBBox]
$diode setLocation [$gate_box xMax] [$gate_box yMin]
$diode setPlacementStatus PLACED
note "antenna diode on [$clock_net getName] beside the transmit clock gate"

# LEGALIZATION
# Only the new cells and the moved register move; every other cell is locked where it stands.
set status {}
set moved_cells [list $register $diode]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $inst ne $register} {
        dict set status $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM COVER}} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend moved_cells $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
set moved_cells [lsort -unique $moved_cells]
foreach inst $moved_cells {
    lassign [$inst getLocation] x y
    note [format "placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set register_distance [expr {abs([lindex [$register getLocation] 0] - [$pin_box xMin])}]
if {$register_distance > [ord::microns_to_dbu 40]} {
    utl::error FLW 142 "b_read_data\[0\]_reg lies [ord::dbu_to_microns $register_distance] um from its pin after legalization."
}

# ROUTING
# The nets of every cell that moved or is new are routed again; every other wire stays.
set rerouted {}
foreach inst $moved_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets routed again: [dict size $rerouted]"
global_connect
global_route -end_incremental -congestion_iterations 50
set_thread_count 7
detailed_route -output_drc $report_dir/9_2_eco_fix_drc.rpt -verbose 1 -droute_end_iter 47
set drc_file $report_dir/9_2_eco_fix_drc.rpt
if {![file exists $drc_file]} {
    utl::error FLW 143 "Router report $drc_file is missing."
}
set channel [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
note "router markers: $markers"
set antenna_nets [check_antennas -report_file $report_dir/9_2_eco_fix_antenna.txt]
note "nets over the antenna ratio: $antenna_nets"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_stage 9_2_eco_fix
