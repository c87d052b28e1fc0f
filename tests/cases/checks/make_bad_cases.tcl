# Broken copies of a database, each of which one of the physical checks must reject for its own
# fault. One case per session, named by BAD_CASE. The edits are not routed, so the clock check
# times these copies on placement estimates.
set case $::env(BAD_CASE)
read_db $::env(BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Puts a new cell of the master between a net and the given loads, at the first load.
proc insert_before {loads master name} {
    global db block
    set net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm X] connect $output
    [$inst findITerm A] connect $net
    return $inst
}


# LATE CLOCK LEAF
# Eight delay cells ahead of one correlator register's clock pin, about 3 ns at the slow corner.
proc clock_late_leaf {} {
    global block
    foreach inst [$block getInsts] {
        if {[string match u_core.u_cor.* [$inst getName]] && [[$inst getMaster] isSequential]
            && [$inst findITerm D] ne "NULL"} {
            set register $inst
            break
        }
    }
    set clock_pin [$register findITerm CLK]
    for {set i 0} {$i < 8} {incr i} {
        insert_before [list $clock_pin] sg13g2_dlygate4sd3_1 late_leaf_$i
    }
    puts "eight delay cells ahead of [$register getName]/CLK"
}

# SLOW ADC CAPTURE BRANCH
# Two delay cells ahead of the capture registers on the leaf of capture_q[0].
proc adc_clock_buffer {} {
    global block
    set leaf_net [[[$block findInst {u_core.u_afe.capture_q\[0\]_reg}] findITerm CLK] getNet]
    set leaf_pins {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend leaf_pins $iterm
        }
    }
    insert_before $leaf_pins sg13g2_dlygate4sd3_1 slow_capture_0
    insert_before $leaf_pins sg13g2_dlygate4sd3_1 slow_capture_1
    puts "[llength $leaf_pins] capture clock pins behind two delay cells"
}

# BUFFER BEHIND AN ADC PAD
proc adc_buffer {} {
    global block
    set data_pin [[$block findInst {u_core.u_afe.capture_q\[7\]_reg}] findITerm D]
    [$data_pin getNet] setDoNotTouch 0
    insert_before [list $data_pin] sg13g2_buf_1 adc_data_7_buffer
    puts "buffer between the adc_data\[7\] pad and its capture register"
}

# CELL AREA
# As the hold check counts it: fill and decap left out.
set cell_area 0.0
set hold_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^(hold[0-9]+|dly_)} [$inst getName]]} {
        set hold_cell_area [expr {$hold_cell_area + [area $master]}]
    }
}
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set delay_area [area $delay_master]
set serial 900000
proc next_hold_name {} {
    global block serial
    while {[$block findInst hold[incr serial]] ne "NULL"} {}
    return hold$serial
}

# HOLD AREA OVER BUDGET
# Delay cells named as hold repair names them, on register data inputs, up to 12% of the cells.
proc hold_area {} {
    global block cell_area hold_cell_area delay_area
    set data_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match u_core.* [$inst getName]]} continue
        if {[string match u_core.u_afe.capture_q* [$inst getName]]} continue
        set pin [$inst findITerm D]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend data_pins $pin
        }
    }
    set added 0
    while {$hold_cell_area < 0.12 * $cell_area} {
        foreach pin $data_pins {
            if {$hold_cell_area >= 0.12 * $cell_area} break
            insert_before [list $pin] sg13g2_dlygate4sd3_1 [next_hold_name]
            set hold_cell_area [expr {$hold_cell_area + $delay_area}]
            set cell_area [expr {$cell_area + $delay_area}]
            incr added
        }
    }
    puts "$added hold-named delay cells on register inputs, hold area [format %.1f [expr {100 * $hold_cell_area / $cell_area}]]%"
}

# SRAM DELAY CELLS OVER BUDGET
# Hold-named delay cells ahead of SRAM input pins, round after round, up to 7% of the cells.
proc sram_delay {} {
    global block cell_area delay_area
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend macro_pins $iterm
            }
        }
    }
    set sram_area 0.0
    set added 0
    while {$sram_area < 0.07 * $cell_area} {
        foreach pin $macro_pins {
            if {$sram_area >= 0.07 * $cell_area} break
            insert_before [list $pin] sg13g2_dlygate4sd3_1 [next_hold_name]
            set sram_area [expr {$sram_area + $delay_area}]
            set cell_area [expr {$cell_area + $delay_area}]
            incr added
        }
    }
    puts "$added hold-named delay cells on [llength $macro_pins] SRAM input pins"
}

# CORE SHRUNK
# 60 um off every side of the core, which raises the utilization by about 5 points.
proc core_shrunk {} {
    global block
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 60]
    set shrunk [odb::Rect]
    $shrunk init [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
        [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]
    $block setCoreArea $shrunk
    puts "core shrunk by 60 um on every side"
}

if {$case ni {clock_late_leaf adc_clock_buffer adc_buffer hold_area sram_delay core_shrunk}} {
    utl::error FLW 90 "Unknown bad case $case."
}
$case
write_db $::env(BAD_CASE_ODB)
