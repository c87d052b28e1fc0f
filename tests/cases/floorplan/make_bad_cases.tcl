# Two broken copies of the placed database, each of which the floorplan check must reject:
# one SRAM turned R180, and an ADC pad swapped with a host pad on the east side.
set case_dir $::env(BAD_CASE_DIR)
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

proc pad_of {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
}

proc move {inst orient x y} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    set box [$inst getBBox]
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + $x - [$box xMin]}] [expr {[lindex $origin 1] + $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# MACRO TURNED R180
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *.u_ref2.u_macro [$inst getName]]} {
        set macro $inst
    }
}
set x [[$macro getBBox] xMin]
set y [[$macro getBBox] yMin]
set orient [$macro getOrient]
move $macro R180 $x $y
write_db $case_dir/macro_r180.odb
move $macro $orient $x $y

# PAD ON THE WRONG SIDE
set west [pad_of $block {adc_data[5]}]
set east [pad_of $block {host_tx_data[2]}]
set west_place [list [$west getOrient] [[$west getBBox] xMin] [[$west getBBox] yMin]]
set east_place [list [$east getOrient] [[$east getBBox] xMin] [[$east getBBox] yMin]]
move $west {*}$east_place
move $east {*}$west_place
write_db $case_dir/pad_side.odb
