source flow/open.tcl
read_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# MACRO INSTANCES
# Each SRAM is found by its master, and named by the wrapper that holds it (u_core.u_swa0.u_macro).
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $sram_masters $master] >= 0} {
        if {![regexp {\.u_([a-z0-9]+)\.u_macro$} [$inst getName] -> wrapper]} {
            utl::error FLW 10 "SRAM [$inst getName] is not inside a memory wrapper."
        }
        set macro($wrapper) $inst
    }
}
foreach row $macro_rows {
    foreach name [lindex $row 1] {
        if {![info exists macro($name)]} {
            utl::error FLW 11 "No SRAM found for $name."
        }
    }
}
if {[array size macro] != 14} {
    utl::error FLW 12 "Found [array size macro] SRAMs, expected 14."
}

proc width_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}
proc height_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# ROW HEIGHTS
set row_heights {}
foreach row $macro_rows {
    set height 0.0
    foreach name [lindex $row 1] {
        set height [expr {max($height, [height_of $macro($name)])}]
    }
    lappend row_heights $height
}
set macro_stack [expr {[tcl::mathop::+ {*}$row_heights] + 2 * $back_to_back_gap}]
set free_height [expr {$core_height - $macro_stack}]
if {$free_height < 0} {
    utl::error FLW 13 "The core is [format %.1f $core_height] um high, the macro rows need [format %.1f $macro_stack] um."
}

# Rows 1 and 2 face channel 1, rows 3 and 4 channel 2; the pairs stand back to back across the
# small gaps. Each row starts on the standard-cell row grid.
set row_gaps [list \
    [expr {[lindex $channel_shares 0] * $free_height}] \
    $back_to_back_gap \
    [expr {[lindex $channel_shares 1] * $free_height}] \
    $back_to_back_gap]
set row_offsets [list 0.0]
foreach height [lrange $row_heights 0 end-1] gap $row_gaps {
    lappend row_offsets [snap_up [expr {[lindex $row_offsets end] + $height + $gap}] $row_height]
}

# PLACEMENT
set sram_width [width_of $macro(swa0)]
set column_offsets [macro_column_offsets $sram_width]
set report [open $report_dir/3_macros.txt w]
puts $report [format "%-8s %-36s %-6s %10s %10s" wrapper instance orient x_um y_um]
foreach row $macro_rows row_offset $row_offsets {
    set orientation [lindex $row 0]
    foreach name [lindex $row 1] column_offset $column_offsets {
        if {$name == ""} {
            continue
        }
        set inst $macro($name)
        # The narrower output buffer keeps to the east side of its column, next to the packet interface.
        set x [expr {$core_x0 + $column_offset}]
        set spare [expr {$sram_width - [width_of $inst]}]
        set x [expr {$x + floor($spare / $site_width) * $site_width}]
        set y [expr {$core_y0 + $row_offset}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts $report [format "%-8s %-36s %-6s %10.2f %10.2f" $name [$inst getName] $orientation $x $y]
    }
}
set row5_top [expr {[lindex $row_offsets end] + [lindex $row_heights end]}]
puts $report [format "channels: %.2f %.2f %.2f um" \
    [expr {[lindex $row_offsets 1] - [lindex $row_heights 0]}] \
    [expr {[lindex $row_offsets 3] - [lindex $row_offsets 2] - [lindex $row_heights 2]}] \
    [expr {$core_height - $row5_top}]]
close $report
puts [exec cat $report_dir/3_macros.txt]

# KEEP-OUTS
# Rows are cut under each macro and its halo, which also closes the small back-to-back gaps.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep global placement out of the column gaps beside the macros, where logic would
# choke the routes into the channels; buffers can still be legalized there.
foreach row $macro_rows {
    set names [lindex $row 1]
    foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
        if {$west == "" || $east == ""} {
            continue
        }
        set west_box [$macro($west) getBBox]
        set east_box [$macro($east) getBBox]
        set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
        set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
        set x0 [$west_box xMax]
        set x1 [expr {[$west_box xMax] + [ord::microns_to_dbu $column_gap]}]
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
    }
}

write_stage 3_macros
