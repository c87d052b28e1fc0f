source flow/open.tcl
read_stage 9_detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock nets are routed on Metal3 to TopMetal2, as at global route, which opens the two top layers
# to signal nets too (see the detailed route stage); clock estimates stay on Metal3 to Metal5.
set clock_layers {Metal3 Metal4 Metal5}
set clock_route_layers Metal3-TopMetal2
set_routing_layers -signal Metal2-TopMetal2 -clock $clock_route_layers
set_wire_rc -clock -layers $clock_layers

# PARASITICS
# The kit's extraction rules are nominal. Sign-off times the slow corner with their capacitance
# times 1.12 and the fast corner times 0.88, so the flow scales the extracted capacitance the same
# way: run F1's ECO, on nominal parasitics at both corners, read +0.286 ns setup where sign-off read
# -0.272 ns, and on run F1's routed database the scaled slow corner moved the worst output path by
# 0.6 ns. The nominal SPEF is kept as well.
# adjust_rc's factors count from the extraction, and the last one stays in force for the next
# extraction, so it is set back to 1.0 first. Run F5's ECO had divided them and read its fast corner
# at 0.79 and, after the ECO, its slow corner at 1.42 and its fast corner at 1.0.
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
extract_routed 9_1_eco_before

set tx_outputs [get_ports {host_tx_valid host_tx_data[*]}]
set_false_path -to $tx_outputs
set report $report_dir/9_1_eco.txt
file delete -force $report
proc slack_summary {label} {
    global report
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            tee -file $report -append [list puts [format "%s %s %s: worst slack %.3f ns, tns %.3f ns" $label $corner $side $wns $tns]]
        }
    }
}
slack_summary "routed"

# REPAIR
# Repair reads the extracted parasitics of the routed wires; only new and resized cells move in
# legalization. The global route guides of the nets that the ECO does not touch are kept: the global
# router runs incrementally around the edits (-start_incremental before them, -end_incremental
# after), which gives new guides to the touched nets alone. Run G4's ECO routed the whole design
# globally again instead, and its detailed routing left 133 nets over the antenna ratio where the
# detailed route stage had left 3 (runs/eco_g4.rst).
remove_fillers
set before {}
set firm_cells {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
        lappend firm_cells $inst
        dict set firm_location [$inst getName] [$inst getLocation]
    }
}
# The cells fixed by the plan (the ADC capture registers and the ADC clock mux at the west edge)
# stay as they are: run F4's repair resized capture_q[0]_reg and left it and the mux PLACED, which
# the floorplan rules of the final database reject.
foreach inst $firm_cells {
    $inst setDoNotTouch 1
}
tee -file $report -append [list puts "fixed cells kept out of repair: [llength $firm_cells]"]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# Over the SRAMs the nets that the ECO guides again keep off Metal4 and half of TopMetal1.
source flow/sram_regions.tcl
keep_routes_off_srams $block
global_route -start_incremental

# CLOCK BALANCE ON THE EXTRACTION
# The tree stage and global route balance the branches on estimates, and detailed routing moves
# them apart again: in run G4 the core_clk sinks spread from 3.217 to 3.514 ns at slow on the
# global route's estimate after its balance, and from 2.758 to 3.472 ns on the nominal extraction
# of the detailed routes, with the registers under the row 0 taps early. One pass of the branch
# balance runs here on the scaled extraction: a branch whose sinks all lie more than the window
# before the latest sink gets delay buffers at its driver, as many as the step gives and the
# latest sink below allows, as high in the tree as that holds. The nets that a delay buffer splits
# get new guides; every other clock net is routed again on the guides of the routes that the
# balance was read on.
source flow/clock_balance.tcl
source flow/clock_trim.tcl
proc balance_on_extraction {clock corner root_net window step buffer_cell latency} {
    lassign [clock_tree_span $root_net $latency] low high
    set target_low [expr {$high - $window}]
    puts [format "clock balance on the extraction: %s %.3f to %.3f ns at %s" $clock $low $high $corner]
    set added 0
    # Each queue entry is a net and the delay already added above it.
    set queue [list [list $root_net 0.0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net offset
        set queue [lrange $queue 1 end]
        lassign [clock_tree_span $net $latency] branch_low branch_high
        if {$branch_low eq ""} continue
        set branch_low [expr {$branch_low + $offset}]
        set branch_high [expr {$branch_high + $offset}]
        if {$branch_low >= $target_low} continue
        set room [expr {int(floor(($high - $branch_high) / $step))}]
        set need [expr {int(ceil(($target_low - $branch_low) / $step))}]
        set children {}
        foreach {kind item} [clock_tree_children $net] {
            if {$kind eq "net" && $item ne "NULL"} {
                lappend children $item
            }
        }
        set count 0
        if {$room >= 1 && $net ne $root_net} {
            set count [expr {min($room, $need)}]
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clkdelay_eco -net_name clkdelay_eco_net
                incr added
            }
        }
        # Where the room above a late sink allowed fewer buffers than the early ones need, the
        # branches below are walked with the added delay counted.
        if {$count < $need} {
            foreach child $children {
                lappend queue [list $child [expr {$offset + $count * $step}]]
            }
        }
    }
    return $added
}
set core_clk_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
# LATEST BRANCH
# Run G5's ECO balanced against the latest sink as it stood, 3.568 ns at slow on this extraction
# (sign-off read 3.564 ns, against the insertion limit of 3.5 ns). The latest sinks lay below two
# delay buffers that the global route stage's balance had put on the row 1 trunk (clkdelay8533 and
# 8534, 0.096 and 0.100 ns), above every register of row 1 (3.182 to 3.568 ns). Before the balance,
# delay buffers come off the branches that reach above 3.40 ns (flow/clock_trim.tcl); on run G4's
# routing that takes those two and clkdelay8535 (0.172 ns) and leaves the latest sink at 3.372 ns by
# this reading. The balance then counts the sinks below them earlier by each buffer's arrival step.
# With 3.46 ns run G7 read 3.454 ns here and 3.535 ns in sign-off, after the routing with the
# antenna diodes; with 3.40 ns trial R4 on G7's stages read 3.373 ns in sign-off.
set core_clk_latency [clock_latency_table core_clk slow]
lassign [trim_late_branches core_clk slow $core_clk_root 3.40 $core_clk_latency] core_clk_latency trimmed
foreach {name step} $trimmed {
    tee -file $report -append [list puts [format "latest branch: delay buffer %s removed (%.3f ns)" $name $step]]
}
lassign [clock_tree_span $core_clk_root $core_clk_latency] low high
tee -file $report -append [list puts [format "latest branch: core_clk sinks %.3f to %.3f ns at slow after removal, as counted" $low $high]]
set eco_balance_buffers [balance_on_extraction core_clk slow $core_clk_root 0.3 0.12 sg13g2_buf_8 $core_clk_latency]
tee -file $report -append [list puts "clock balance on the extraction: $eco_balance_buffers delay buffers"]

# FORWARDED CLOCK LEAVES
# The tree stage hangs the transmit clock gate and the nine registers behind the host_tx pads on two
# sibling leaves, split by height. In run G4b clkbuf_host_tx_0 drove five loads across 1,050 by
# 900 um (0.323 pF of wire), host_tx_data[0] and [4] beside the other leaf's loads, and their clock
# pins read 0.29 to 0.31 ns at slow on the detailed route's extraction and up to 217 ps at typ in
# sign-off, against 150 ps. Each load here goes to the sibling leaf whose buffer is nearest, and
# each leaf buffer to the centre of its loads; both leaves keep one buffer each under the same
# parent, so every load keeps the same number of stages.
proc regroup_sibling_leaves {names} {
    set block [ord::get_db_block]
    set leaves {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 121 "Clock leaf $name not found."
        }
        lappend leaves $inst
    }
    set moved 0
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
            lassign [$inst getLocation] x y
            set nearest ""
            foreach other $leaves {
                lassign [$other getLocation] ox oy
                set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $other
                    set best $distance
                }
            }
            if {$nearest ne $leaf} {
                $iterm disconnect
                $iterm connect [[$nearest findITerm X] getNet]
                incr moved
            }
        }
    }
    foreach leaf $leaves {
        set xs {}
        set ys {}
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set n [llength $xs]
        $leaf setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($n))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double($n))}]
        $leaf setPlacementStatus PLACED
        lappend ::eco_moved_cells [$leaf getName]
    }
    return $moved
}
set eco_moved_cells {}
set tx_loads_moved [regroup_sibling_leaves {clkbuf_host_tx_0 clkbuf_host_tx_1}]
tee -file $report -append [list puts "forwarded clock leaves: $tx_loads_moved loads moved to the nearer leaf"]

set_dont_use sg13g2_buf_1
# Slew and capacitance are repaired on the extracted parasitics as well. Run G1's ECO found 250
# pins over after routing, most of them two-pin nets of 300 to 1,000 um off small gates (the worst
# a sg13g2_nand2_2 at 2.58 ns), which sizing alone could not mend: 34 were left. With sg13g2_buf_1
# kept out, the repeaters of run C2's ECO (sg13g2_buf_1 on long SRAM BIST nets, 1.7 ns each once
# routed) cannot recur.
set start [clock milliseconds]
repair_design -max_utilization 70 -slew_margin 10 -cap_margin 10
tee -file $report -append [list puts [format "time repair_design: %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 70 -skip_buffer_removal -skip_buffering
# Scan outputs: each chain leaves through an AND gate that holds scan_out low outside test mode
# (scan_stitch.tcl), and sg13g2_and2_2 is the kit's strongest AND. In run G4 scan_chain6_out_gate
# drove 104 fF of wire at 0.34 ns slew on its way to the pad, and scan_out[6] missed setup by
# 0.037 ns in capture at slow, which sizing could not mend. Each scan output gate gets an
# sg13g2_buf_8 beside it. Up to commit 7e37f32 only a gate with less than 0.15 ns of setup slack
# on the flow's reading got one: run G5 buffered chains 6 and 0 and sign-off read +0.134 ns on
# scan_out[6]; in run G6's attempts the flow read more than 0.15 ns there, none was buffered,
# and sign-off read +0.176 ns (attempt B) and +0.030 ns (attempt C, whose routing differed).
set scan_out_buffers 0
foreach inst [$block getInsts] {
    if {![string match scan_chain*_out_gate [$inst getName]]} continue
    set pin [get_pins "[$inst getName]/X"]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_out_buffer -net_name scan_out_buffer_net
    incr scan_out_buffers
}
if {$scan_out_buffers != 8} {
    utl::error FLW 128 "Expected 8 scan output gates, found $scan_out_buffers."
}
tee -file $report -append [list puts "scan output buffers: $scan_out_buffers"]
# Slew: the ECO's extraction is 12% above the nominal one of the global route's repair, and run
# F4 ended with 329 slew misses at slow (SRAM bit-mask pins behind sg13g2_buf_2 fanout buffers,
# long nets off single-drive cells). Drivers are upsized in place.
# Every signal net is routed again afterwards, and routing again moves a net's slew: in run G5
# five pins went from 0.80 and 0.86 ns on this extraction to 1.05 and 1.04 ns on the ECO's own
# (u_core.u_cor.u_lanes.gen_sweep_select[6].narrowed[2]_reg/Q off an sg13g2_sdfrbpq_1, _49993_/Y
# off an sg13g2_nand3_1). Sizing therefore works to 0.8 ns, and the limit of 1.0 ns is set back
# after it.
source flow/slew_sizing.tcl
set_max_transition 0.8 [current_design]
set slew_swaps [repair_slew_by_sizing 4 $report]
tee -file $report -append [list puts "slew sizing to 0.8 ns: $slew_swaps drivers upsized"]
# A driver with no stronger twin (sg13g2_a22oi_1, for one) that is still over gets an sg13g2_buf_4
# beside it, which takes the net's wire. In run G6 _28803_ (sg13g2_a22oi_1) was left at sizing
# and drove wire2571/A at 1.066 ns at slow in sign-off.
set slew_buffers [buffer_unsized_slew_drivers sg13g2_buf_4 $report]
set_max_transition 1.0 [current_design]
tee -file $report -append [list puts "slew buffers beside drivers with no stronger master: $slew_buffers"]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -max_utilization 70
# FIFO READ POINTER SYNCHRONIZERS IN SHIFT AND CAPTURE
# In shift and capture the ADC registers take core_clk through the ADC clock mux's test input,
# which the flow's SDC stops, so the read pointer's paths into the first synchronizer stages are
# timed on core_clk by sign-off alone. Run G5 read -0.091 ns of hold there at fast (launch under
# group gate 0 at 1.420 ns, capture through the ADC test tap at 1.686 ns). Each first stage gets
# an sg13g2_dlygate4sd3_1 ahead of D: on run G5's final database with sign-off's fast parasitics
# and the shift constraints, that cell gave 0.25 ns and hold slack +0.146 to +0.170 ns. In func
# the paths are bounded crossings (set_max_delay 10 ns), which the cell leaves far inside.
# The packet byte FIFO is the same case on the receive side: its read pointer leaves group gate 3
# and its first synchronizer stages take core_clk through the receive clock mux's test input.
# Trial R4 on run G7's stages read hold -0.008, -0.003, +0.001, +0.009 and +0.055 ns there at fast
# in shift and capture, so its five first stages get the same cell. In func these paths are the
# core_clk to host_rx_clk crossing, bounded at 10 ns.
set rd_sync_pins [concat \
    [get_pins u_core.u_afe.u_fifo.g_pointer_sync*.u_rd_pointer_sync.stage1_q_reg/D] \
    [get_pins u_core.u_pkt.u_byte_fifo.g_pointer_sync*.u_rd_pointer_sync.stage1_q_reg/D]]
if {[llength $rd_sync_pins] != 9} {
    utl::error FLW 123 "Expected 9 read pointer synchronizer first stages (4 ADC FIFO, 5 packet byte FIFO), found [llength $rd_sync_pins]."
}
foreach pin $rd_sync_pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name rd_sync_delay -net_name rd_sync_delay_net
}
tee -file $report -append [list puts "read pointer synchronizer delay cells: [llength $rd_sync_pins]"]
set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && $name ni $eco_moved_cells} {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $firm_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus FIRM
}
set eco_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    } else {
        incr eco_cells
    }
}
tee -file $report -append [list puts "eco cells: $eco_cells"]

global_route -end_incremental -congestion_iterations 50

# Every signal wire is destroyed and routed again on its guides. The detailed router cannot take
# its own wires back from the database in a new session: on run G4's routed database it first
# stopped with DRT-1010 (a non-orthogonal wire) on 68 nets that the ECO had not touched, each with
# a path that starts or ends on an extended point at a pin, and a second call in the same session
# named the same 68 (the router seems to keep the design that it read first). With the 3,475
# wires that hold an extended point destroyed before it read the design, its first pass read
# 319,144 violations on the about 41,400 wires left (99,171 Metal2 minimum area, 109,274 Metal3
# shorts), which it had routed clean in the detailed route stage.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
tee -file $report -append [list puts "signal wires destroyed, to be routed again on their guides: $destroyed"]

# ANTENNA DIODES ON THE GUIDES
# With no detailed wire left, check_antennas reads the global routes. Each pin that it finds over
# a ratio gets an sg13g2_antennanp beside its cell before detailed routing, so that the router
# takes the diodes in the one routing pass. Repair after routing, in a second routing pass, left
# router markers over the SRAMs swa3 and swb2 every time (runs/eco_g5.rst); repair_antennas on
# the global routes put 144 jumpers on 113 nets and stopped on a net that the flow holds fixed
# (runs/eco_g6.rst). A net held fixed is freed for the diode's connection only.
proc antenna_pins_from_report {file} {
    set pins {}
    set pin ""
    set f [open $file]
    foreach line [split [read $f] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq ""} {
                utl::error FLW 124 "Antenna report line outside a pin: $line"
            }
            dict set pins $pin 1
        }
    }
    close $f
    return [dict keys $pins]
}
set guide_antenna_nets [check_antennas -report_file $report_dir/9_1_eco_antenna_guides.txt]
set guide_antenna_pins [antenna_pins_from_report $report_dir/9_1_eco_antenna_guides.txt]
tee -file $report -append [list puts "antenna on the global routes: $guide_antenna_nets nets, [llength $guide_antenna_pins] pins"]
if {$guide_antenna_nets > 0 && ![llength $guide_antenna_pins]} {
    utl::error FLW 125 "check_antennas found $guide_antenna_nets nets but the report names no pin."
}
# LONG NETS
# check_antennas on the global routes does not foresee most of what detailed routing leaves over
# the ratio: of run G6's 19 pins over after routing, 17 read below the ratio on the guides, seven
# of them below 0.1 of it (runs/antenna_g6.rst). Every one of the 19 lies on a net whose guides
# add up to more than 500 um, and one diode at the pin itself takes its cumulative ratio from 200
# to above 3,200. Every input pin of a standard cell on such a net therefore gets a diode as well.
# Clock nets stay out (see below).
set long_net_guides 500.0
set long_net_pins {}
set long_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    if {[ord::dbu_to_microns $length] <= $long_net_guides} continue
    incr long_nets
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master isPad]
            || [$master getName] eq "sg13g2_antennanp"} continue
        lappend long_net_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
if {$long_nets == 0} {
    utl::error FLW 129 "No net has guides longer than $long_net_guides um: the guides were not read."
}
set guide_only_pins [llength $guide_antenna_pins]
foreach name $long_net_pins {
    if {$name ni $guide_antenna_pins} {
        lappend guide_antenna_pins $name
    }
}
tee -file $report -append [list puts "long nets (guides over $long_net_guides um): $long_nets nets, [llength $long_net_pins] input pins; pins for diodes with the guide check's $guide_only_pins: [llength $guide_antenna_pins]"]
# Each pin gets an sg13g2_antennanp beside its cell; only the new diodes move in legalization.
# A net held fixed is freed for the diode's connection only.
proc place_antenna_diodes {pins prefix} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set placed 0
    set clock_pins 0
    foreach name $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 126 "No instance for antenna pin $name."
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 127 "No pin or net for antenna pin $name."
        }
        set net [$iterm getNet]
        # Clock nets get no diode: in run G6's attempt C two diodes sat on clock nets, one on the
        # trunk (clktree_trunk_0_net), every core_clk sink came about 0.02 ns later than in
        # attempt B, and the latest read 3.505 ns against the 3.5 ns target; no clock net broke an
        # antenna rule after routing in attempts A to C.
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_pins
            continue
        }
        set diode [odb::dbInst_create $block $diode_master ${prefix}_$placed]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        set fixed_net [$net isDoNotTouch]
        if {$fixed_net} {
            $net setDoNotTouch 0
        }
        [$diode findITerm A] connect $net
        if {$fixed_net} {
            $net setDoNotTouch 1
        }
        incr placed
    }
    set status {}
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            if {[$inst getPlacementStatus] ni {FIRM COVER}} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    return [list $placed $clock_pins]
}
# Once the wires are destroyed, an incremental global route may leave an overflow of a track or
# two, which the detailed route after it clears (run G13: one on TopMetal1, after the diodes).
global_route -start_incremental
lassign [place_antenna_diodes $guide_antenna_pins antenna_eco] guide_diodes guide_clock_pins
global_route -end_incremental -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/9_1_eco_congestion.rpt
tee -file $report -append [list puts "antenna diodes placed before detailed routing: $guide_diodes (pins on clock nets left out: $guide_clock_pins)"]


# ROUTING
# The router's passes are capped at 48 (-droute_end_iter 47 gives passes 0 to 47); a marker left at
# the cap is in reports/9_1_eco_drc.rpt, and sign-off's routing and decks checks fail on it. On the
# kept guides the routing reached no marker in five passes in run G5 (12,998, 2,136, 1,805, 74, 0);
# in trial X1 the last two markers held from pass 15 to pass 18, and none was left at pass 19.
set eco_route_iterations 47
set_thread_count 7
detailed_route -output_drc $report_dir/9_1_eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations

# REPAIR ON THE ROUTES
# Each diode adds 1.1 fF and a short wire to its net. In trial X1, with the diodes and no repair
# after them, sign-off read setup -0.062 ns (+0.250 ns in run G6), hold -0.008 ns at fast and 152
# slew misses at slow (up to 1.49 ns, on reset and fanout trees of sg13g2_buf_1 and _2 with up to
# thirteen loads). The routed design is extracted, drivers are sized for slew and setup, and hold
# is repaired; the changed cells are legalized alone and their nets routed again. Buffering for
# slew is left out: in trial X3, repair_design on placement estimates before routing put 887
# buffers on 485 nets, and routing left 29 nets over the antenna ratio and 5 markers on TopMetal1
# over an SRAM.
extract_routed 9_1_eco_routed
slack_summary "routed with the diodes"
set before_route_repair {}
foreach inst [$block getInsts] {
    dict set before_route_repair [$inst getName] [[$inst getMaster] getName]
}
foreach inst $firm_cells {
    $inst setDoNotTouch 1
}
global_route -start_incremental
set_max_transition 0.9 [current_design]
set route_slew_swaps [repair_slew_by_sizing 4 $report]
# A driver that sizing cannot help any more gets an sg13g2_buf_8 beside it: run G7's
# repair on the routes left 10 such drivers, and sign-off read 35 internal pins over at slow (worst
# _28798_/A2 at 1.433 ns); on G7's stages with the buffers (trial R3) it read 4, on one net.
set route_slew_buffers [buffer_unsized_slew_drivers sg13g2_buf_8 $report]
set_max_transition 1.0 [current_design]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2 -max_utilization 70
# Legalizes the cells that are new or have another master than in BEFORE (instance name to master
# name), every other cell held where it stands, then frees the fixed cells and sets them FIRM
# again. Returns the number of new or resized cells.
proc legalize_changed_cells {before} {
    global firm_cells
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            dict set status $name [$inst getPlacementStatus]
            if {[$inst getPlacementStatus] ni {FIRM COVER}} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        } else {
            incr changed
        }
    }
    foreach inst $firm_cells {
        $inst setDoNotTouch 0
        $inst setPlacementStatus FIRM
    }
    return $changed
}
set route_repair_cells [legalize_changed_cells $before_route_repair]
global_route -end_incremental -congestion_iterations 50 -allow_congestion
tee -file $report -append [list puts "repair on the routes: $route_slew_swaps drivers upsized for slew, $route_slew_buffers slew buffers, $route_repair_cells cells new or resized in all"]
detailed_route -output_drc $report_dir/9_1_eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations

# ANTENNAS
# After routing, rounds of diodes at the pins that check_antennas finds over the ratio, each
# round legalizing its diodes alone, giving new guides to their nets and routing again to the
# router's end, until no net is over the ratio, for up to four rounds. Run G5's rounds after
# routing (repair_antennas, diodes only) left router markers over the SRAMs swa3 and swb2: seven
# nets that cross them on TopMetal1 in one column were moved by the rounds (runs/eco_g5.rst).
# The diodes on every long net's pins before routing (above) leave the rounds few nets to move.
# Markers left at the end of a round are counted from the router's report; sign-off's routing and
# decks checks fail on them.
proc route_markers {file} {
    if {![file exists $file]} {
        utl::error FLW 131 "Router report $file is missing."
    }
    set f [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $f]]
    close $f
    return $count
}
# Each call runs the rounds once; TAG keeps the diode names and reports of later calls apart.
proc antenna_rounds {tag} {
    global report report_dir eco_route_iterations
    set antenna_rounds 4
    for {set round 0} {1} {incr round} {
        set file $report_dir/9_1_eco_antenna_${tag}$round.txt
        set violations [check_antennas -report_file $file]
        set markers [route_markers $report_dir/9_1_eco_drc.rpt]
        tee -file $report -append [list puts "antenna round ${tag}$round: $violations nets over the ratio after routing, $markers router markers"]
        if {$violations == 0 || $round == $antenna_rounds} break
        set round_pins [antenna_pins_from_report $file]
        if {![llength $round_pins]} {
            utl::error FLW 130 "check_antennas found $violations nets but the report names no pin."
        }
        global_route -start_incremental
        lassign [place_antenna_diodes $round_pins antenna_round${tag}${round}] round_diodes round_clock_pins
        global_route -end_incremental -congestion_iterations 50 -allow_congestion
        tee -file $report -append [list puts "antenna round ${tag}$round: $round_diodes diodes (pins on clock nets left out: $round_clock_pins)"]
        detailed_route -output_drc $report_dir/9_1_eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
    }
    file copy -force $file $report_dir/9_1_eco_antenna.txt
    return $violations
}
set violations [antenna_rounds ""]
tee -file $report -append [list puts "antenna nets after routing: $violations"]

# SLEW AFTER THE ANTENNA ROUNDS
# Routing again after the repair on the routes, and the rounds' diodes, move some nets' slews
# after that repair: trial R5 on run G7's stages read u_core.u_cor.u_peak.corrected[1]_reg/Q
# (sg13g2_sdfrbpq_1, a long net with three diodes from before routing) at 1.022 ns at slow, in
# sign-off and in this stage's own last report, with 7 pins over on the net; its slow
# capacitance had grown from 124 fF on the extraction of the repair to 150 fF on the final one.
# The routed design is extracted again, and each signal net with a pin over 0.95 ns has its
# driver sized one step or, with no stronger twin, an sg13g2_buf_8 beside it. The changed cells
# are legalized alone, their nets routed again and the antenna rounds run again, up to twice.
# Extraction rewrites the wires in the database: on trial R5's final database a fresh session's
# extract_parasitics took net _00006_'s wire from 20 entries to 4. The router writes its whole
# design back at the end of each call, so an extraction followed by routing leaves no trace, but
# run G8's first ECO with this pass ended on the extraction that found nothing to size, and
# sign-off's routing check read 16,804 Metal2 minimum-area violations (2,029 on Metal3, 604 on
# Metal4) and its DRC 6 Metal2 width and spacing errors. The stage therefore routes once more
# when its last step was an extraction.
set closing_limit 0.95
set wires_extracted 0
for {set closing 0} {$closing < 2} {incr closing} {
    extract_routed 9_1_eco_closing
    set wires_extracted 1
    set_max_transition $closing_limit [current_design]
    set closing_pins 0
    foreach name [slew_violator_pins] {
        set net [violator_net $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        # The bond pads' pins lie on nets that their pad cell drives, which are the board's side.
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} continue
        incr closing_pins
    }
    tee -file $report -append [list puts "slew after the antenna rounds, pass $closing: $closing_pins pins over $closing_limit ns on signal nets with a core driver"]
    if {!$closing_pins} {
        set_max_transition 1.0 [current_design]
        break
    }
    set before_closing {}
    foreach inst [$block getInsts] {
        dict set before_closing [$inst getName] [[$inst getMaster] getName]
    }
    foreach inst $firm_cells {
        $inst setDoNotTouch 1
    }
    global_route -start_incremental
    set closing_swaps [repair_slew_by_sizing 4 $report]
    set closing_buffers [buffer_unsized_slew_drivers sg13g2_buf_8 $report]
    set_max_transition 1.0 [current_design]
    set closing_cells [legalize_changed_cells $before_closing]
    global_route -end_incremental -congestion_iterations 50 -allow_congestion
    tee -file $report -append [list puts "slew after the antenna rounds, pass $closing: $closing_swaps drivers upsized, $closing_buffers buffers, $closing_cells cells new or resized in all"]
    if {!$closing_swaps && !$closing_buffers} break
    detailed_route -output_drc $report_dir/9_1_eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
    set wires_extracted 0
    set violations [antenna_rounds "closing${closing}_"]
    tee -file $report -append [list puts "antenna nets after routing, slew pass $closing: $violations"]
}
if {$wires_extracted} {
    detailed_route -output_drc $report_dir/9_1_eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
    set violations [check_antennas -report_file $report_dir/9_1_eco_antenna.txt]
    tee -file $report -append [list puts "routed once more after the last extraction: $violations nets over the antenna ratio, [route_markers $report_dir/9_1_eco_drc.rpt] router markers"]
}

# Legalization can leave a cell that it passes PLACED: run G1's ADC clock mux and capture_q[0] and
# [12] were FIRM after detailed routing and PLACED after the ECO, at the same locations. The fixed
# cells are set FIRM again, and one that moved stops the stage.
foreach inst $firm_cells {
    if {[$inst getLocation] ne [dict get $firm_location [$inst getName]]} {
        utl::error FLW 120 "Fixed cell [$inst getName] moved in the ECO."
    }
    $inst setPlacementStatus FIRM
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
tee -file $report -append {check_antennas}

write_stage 9_1_eco

# REPORTS
extract_routed 9_1_eco
slack_summary "after eco"
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3}
