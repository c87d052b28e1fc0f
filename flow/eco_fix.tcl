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

# CLOCK TIMING
# The clock steps below read the ECO's extraction of its routed database.
read_spef -corner slow $result_dir/9_1_eco_slow.spef
read_spef -corner fast $result_dir/9_1_eco_fast.spef
source flow/clock_balance.tcl
source flow/clock_trim.tcl

# REGISTER SPREAD
# Run G9's sign-off read the core_clk registers from 3.008 to 3.461 ns at slow with the fix stage,
# against the plan's register spread of 0.4 ns. The 181 earliest, in fusion, lay below 3.06 ns on
# one branch, and the next above 3.11 ns. A branch whose registers all lie more than 0.36 ns before
# the latest register gets delay buffers at its driver, as many as the gap needs and its own latest
# sink leaves room for. A branch that clocks an SRAM is walked through, since the macros are kept
# early for their read paths.
set spread_window 0.36
set spread_step 0.1
set register_latency {}
dict for {sink value} [clock_latency_table core_clk slow] {
    if {![string match *u_macro/* $sink]} {
        dict set register_latency $sink $value
    }
}
set core_clk_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
lassign [clock_tree_span $core_clk_root $register_latency] spread_low spread_high
note [format "register spread: core_clk registers %.3f to %.3f ns at slow on the ECO's extraction" $spread_low $spread_high]
set target_low [expr {$spread_high - $spread_window}]
set queue [list $core_clk_root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [clock_tree_span $net $register_latency] branch_low branch_high
    if {$branch_low eq "" || $branch_low >= $target_low} continue
    set need [expr {int(ceil(($target_low - $branch_low) / $spread_step))}]
    set room [expr {int(floor(($spread_high - 0.05 - $branch_high) / $spread_step))}]
    set macros [llength [lsearch -all [clock_tree_sinks $net] *u_macro/*]]
    if {$net ne $core_clk_root && $macros == 0 && $room >= $need} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        for {set i 0} {$i < $need} {incr i} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clkdelay_spread -net_name clkdelay_spread_net
        }
        note [format "register spread: %d delay buffers on %s (registers %.3f to %.3f ns)" \
            $need [$net getName] $branch_low $branch_high]
        continue
    }
    foreach {kind item} [clock_tree_children $net] {
        if {$kind eq "net" && $item ne "NULL"} {
            lappend queue $item
        }
    }
}

# TEST CLOCK TAPS
# The ECO's latest-branch trim takes delay buffers off core_clk's late branches and moves the core_clk
# mean earlier, but leaves the ADC and receive test taps as the global route stage set them. On run
# G9's ECO extraction the ADC registers came 0.507 ns after the mean at slow in test mode (0.031 ns
# before it on the detailed route's extraction), and sign-off read the capture-mode port skew at
# 0.703 ns on the ADC reset synchronizer, against 0.5 ns. In run G10 the receive registers came late
# in the same way, 12 delay buffers behind their tap, and capture-mode output setup missed by
# 0.107 ns at slow from u_receiver.data_q[1]_reg, the last register of scan chain 7, to scan_out[7].
# Delay buffers come off each tap, nearest the tap buffer first, until its registers lie as close as
# the steps allow to the target at slow: 0.1 ns after the mean for the ADC registers, the mean itself
# for the receive registers, whose last scan register drives scan_out[7]. Each step makes the tap's
# hold paths into the core in shift and capture tighter at fast by about 0.07 ns (run G9: 0.38 ns on
# the worst ADC path).
set clock_nets {}
foreach {label mux tap_name clock delay_cells tap_target} {
    ADC u_core.u_clkrst.u_adc_clock_mux.u_cell clkbuf_adc_test adc_clk clkdelay_adc* -0.1
    receive u_core.u_clkrst.u_rx_clock_mux.u_cell clkbuf_rx_test host_rx_clk clkdelay_rx* 0.0
} {
    set tap_offset [test_tap_offset slow $mux $tap_name $clock]
    note [format "%s test tap: registers %.3f ns before the core_clk mean at slow on the ECO's extraction" \
        $label $tap_offset]
    set tap_buffers {}
    set chain_net [[[find_inst $tap_name] findITerm A] getNet]
    while {1} {
        set buffer [[$chain_net getFirstOutput] getInst]
        if {![string match $delay_cells [$buffer getName]]} break
        set step [clock_arrival_step $buffer core_clk slow]
        if {abs($tap_offset + $step - $tap_target) >= abs($tap_offset - $tap_target)} break
        set tap_offset [expr {$tap_offset + $step}]
        lappend tap_buffers $buffer $step
        set chain_net [[$buffer findITerm A] getNet]
    }
    foreach {buffer step} $tap_buffers {
        set output [[$buffer findITerm X] getNet]
        set input [[$buffer findITerm A] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $input
        }
        note [format "%s test tap: delay buffer %s removed (%.3f ns)" $label [$buffer getName] $step]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set clock_nets [lsearch -all -inline -not -exact $clock_nets $output]
        lappend clock_nets $input
    }
    note [format "%s test tap: registers %.3f ns before the mean at slow after removal, as counted" \
        $label $tap_offset]
}

# FORWARDED CLOCK LEAF FANOUT
# The ECO hands each host link register to the nearer of the two forwarded clock leaves, with no
# bound on their fanout. In run G10 all nine registers went to clkbuf_host_tx_1 and only the transmit
# clock gate stayed on clkbuf_host_tx_0, and sign-off's electrical check read a fanout of 9 against 8.
# While a leaf has more than eight loads, the one nearest the other leaf's buffer moves over, and that
# buffer moves to the centre of its loads (a first trial that left it beside the gate read 198.73 ps
# of clock pin slew at typ on the moved register, against 150 ps). Both leaves hang under the same
# parent, so every load keeps the same number of stages.
proc leaf_loads {leaf} {
    set loads {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        lappend loads $iterm
    }
    return $loads
}
set released [list $register]
set leaves [list [find_inst clkbuf_host_tx_0] [find_inst clkbuf_host_tx_1]]
foreach leaf $leaves other [lreverse $leaves] {
    while {[llength [leaf_loads $leaf]] > 8} {
        lassign [$other getLocation] ox oy
        set nearest ""
        foreach iterm [leaf_loads $leaf] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $ox) + abs($y - $oy)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $iterm
                set best $distance
            }
        }
        $nearest disconnect
        $nearest connect [[$other findITerm X] getNet]
        note "forwarded clock leaf: [[$nearest getInst] getName] moved from [$leaf getName] to [$other getName]"
        lappend clock_nets [[$leaf findITerm X] getNet] [[$other findITerm X] getNet]
        set xs {}
        set ys {}
        foreach iterm [leaf_loads $other] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $other setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $other setPlacementStatus PLACED
        lappend released $other
    }
}

# SLEW ON THE ECO'S EXTRACTION
# The ECO's slew passes after its antenna rounds stop after two, and the second one's changes are
# routed but not read again. Run G12's first sign-off read five internal pins over 1.0 ns at slow,
# all on net7563: macro_pin_buffer_388/A 1.160 ns, antenna_eco_5386/A 1.160 ns,
# antenna_eco_5385/A 1.056 ns, wire7563/A 1.047 ns and ANTENNA_184/A 1.046 ns. Its driver, the
# ECO's slew buffer slew_buffer9045 (sg13g2_buf_8), lies some 600 um north of two groups of loads
# about 700 um apart, so the wire sets the slew: in a trial, sizing it to sg13g2_buf_16 and a
# buffer beside it left all five pins as they were. On the ECO's last extraction, the driver of
# each signal net with a pin over 0.95 ns is first sized up one step at a time
# (flow/slew_sizing.tcl, as in the ECO). Where a net is still over, its pins over the limit are
# grouped (within 100 um of a group's first pin), and each group gets an sg13g2_buf_8 at its
# centre that drives that group alone. Resized drivers move and are routed again with the other
# changed cells.
source flow/slew_sizing.tcl
set_max_transition 0.95 [current_design]
set slew_swaps [repair_slew_by_sizing 4 $report]
set slew_groups {}
foreach name [slew_violator_pins] {
    set net [violator_net $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} continue
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set db_pin [sta::sta_to_db_pin $sta_pin]
    if {![$db_pin isInputSignal]} continue
    lassign [[$db_pin getInst] getLocation] x y
    set key [$net getName]
    set placed 0
    if {[dict exists $slew_groups $key]} {
        set groups [dict get $slew_groups $key]
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] gx gy pins
            if {abs($x - $gx) + abs($y - $gy) <= [ord::microns_to_dbu 100]} {
                lset groups $g [list $gx $gy [concat $pins [list [list $name $x $y]]]]
                set placed 1
                break
            }
        }
    } else {
        set groups {}
    }
    if {!$placed} {
        lappend groups [list $x $y [list [list $name $x $y]]]
    }
    dict set slew_groups $key $groups
}
set slew_buffers 0
dict for {key groups} $slew_groups {
    foreach group $groups {
        set pins [lindex $group 2]
        set xs {}
        set ys {}
        set sta_pins {}
        foreach item $pins {
            lassign $item name x y
            lappend xs $x
            lappend ys $y
            lappend sta_pins [get_pins [string map {[ \\[ ] \\]} $name]]
        }
        set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sta_pins \
            -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
            -buffer_name slew_group -net_name slew_group_net
        note "slew on $key: sg13g2_buf_8 for [llength $pins] pins at [format %.1f [ord::dbu_to_microns $cx]] [format %.1f [ord::dbu_to_microns $cy]]"
        incr slew_buffers
    }
}
set_max_transition 1.0 [current_design]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend released $inst
    }
}
note "slew on the ECO's extraction: $slew_swaps drivers upsized, $slew_buffers group buffers"

# LEGALIZATION
# Only the new cells, the resized drivers, the moved register and the moved leaf buffers move;
# every other cell is locked where it stands.
set status {}
set moved_cells [list $diode {*}$released]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $inst ni $released} {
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
foreach net [lsort -unique $clock_nets] {
    dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets routed again: [dict size $rerouted]"
set_thread_count 7
# Routes the nets whose wires were destroyed, then counts the router's markers and the nets over
# the antenna ratio.
# The detailed route after it clears an overflow of a track or two that the global route leaves.
proc route_touched_nets {} {
    global_connect
    global_route -end_incremental -congestion_iterations 50 -allow_congestion
    detailed_route -output_drc $::report_dir/9_2_eco_fix_drc.rpt -verbose 1 -droute_end_iter 47
    set drc_file $::report_dir/9_2_eco_fix_drc.rpt
    if {![file exists $drc_file]} {
        utl::error FLW 143 "Router report $drc_file is missing."
    }
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    note "router markers: $markers"
    set antenna_nets [check_antennas -report_file $::report_dir/9_2_eco_fix_antenna.txt]
    note "nets over the antenna ratio: $antenna_nets"
    return $antenna_nets
}
set antenna_nets [route_touched_nets]

# ANTENNAS AFTER THE ROUTING
# The ECO's antenna rounds put no diode on a clock net. In run G12 this stage's routing left the
# forwarded clock leaf clkbuf_host_tx_0_net over the ratio at u_core.u_pkt.host_tx_valid_reg/CLK
# (cumulative 444.82 on TopMetal1, against 200), once the diode beside the transmit clock gate had
# changed the net's route. Each pin that the check reads over the ratio, on a clock net or on a
# net that this stage split for slew, gets an sg13g2_antennanp beside its cell; the diodes alone
# are legalized, and their nets are routed again, in up to two rounds.
proc antenna_report_pins {file} {
    set pins {}
    set pin ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:} $line]} {
            set pin ""
        }
        regexp {^\s*Pin:\s+(\S+)} $line -> pin
        if {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq ""} {
                utl::error FLW 146 "Antenna report line outside a pin: $line"
            }
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}
for {set round 0} {$antenna_nets > 0 && $round < 2} {incr round} {
    set pins [antenna_report_pins $report_dir/9_2_eco_fix_antenna.txt]
    if {![llength $pins]} {
        utl::error FLW 147 "check_antennas found $antenna_nets nets but the report names no pin."
    }
    global_route -start_incremental
    set diodes {}
    foreach name $pins {
        set slash [string last / $name]
        set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 148 "No pin or net for antenna pin $name."
        }
        set net [$iterm getNet]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
            antenna_fix_pin_${round}_[llength $diodes]]
        [$diode findITerm A] connect $net
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes $diode
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        note "antenna round $round: diode [$diode getName] on [$net getName] beside $name"
    }
    if {![llength $diodes]} {
        global_route -end_incremental -congestion_iterations 50 -allow_congestion
        break
    }
    set status {}
    foreach inst [$block getInsts] {
        if {$inst in $diodes} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name placement} $status {
        [$block findInst $name] setPlacementStatus $placement
    }
    foreach diode $diodes {
        lassign [$diode getLocation] x y
        note [format "placed %s at %.2f %.2f" [$diode getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set antenna_nets [route_touched_nets]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_stage 9_2_eco_fix
