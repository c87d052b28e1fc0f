source flow/open.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries
read_verilog $result_dir/1_synth.v
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# AREA
# Scan replacement comes after sizing, so each plain flop is counted at its scan twin's area.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[string match sg13g2_dfrbp* [$master getName]]} {
            set twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
            set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
            incr flop_count
        }
    }
}

# CORE AND DIE
# The width is set by the macro columns and the west strip, so the height takes up the 52% target.
set sram_width [ord::dbu_to_microns [[$db findMaster [lindex $sram_masters 0]] getWidth]]
set core_width [expr {[lindex [macro_column_offsets $sram_width] end] + $sram_width}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set needed_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set core_height [expr {ceil($needed_area / $core_width / $row_height) * $row_height}]
if {$frozen_core_height != ""} {
    set core_height [expr {ceil($frozen_core_height / $row_height - 1e-6) * $row_height}]
}

# The core origin sits on the site grid and on a whole row from the die origin, so that rows and
# tracks line up. The die takes whole microns for the pad rows.
set io_depth [expr {$sealring_offset + $bondpad_size + $io_cell_depth + $core_to_io_gap}]
set core_x0 [expr {ceil($io_depth / $x_track_pitch) * $x_track_pitch}]
set core_y0 [expr {ceil($io_depth / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {ceil($core_x1 + $io_depth)}]
set die_height [expr {ceil($core_y1 + $io_depth)}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site CoreSite

# TRACKS
# Metal1 to Metal5 follow the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $x_track_pitch -y_offset 0 -y_pitch $y_track_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground

# PAD RING
proc find_pad {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst != "NULL"} {
        return $inst
    }
    set port [$block findBTerm $name]
    if {$port == "NULL"} {
        utl::error FLW 1 "No pad instance or top port named $name."
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] == "pad"} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 2 "Port $name reaches no pad."
}

make_fake_io_site -name IOLibSite -width 1 -height $io_cell_depth
make_fake_io_site -name IOLibCSite -width $io_cell_depth -height $io_cell_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$sealring_offset + $bondpad_size}]

set pad_insts {}
foreach {side names} $pad_sides {
    set insts {}
    foreach name $names {
        lappend insts [[find_pad $name] getName]
    }
    place_pads -row IO_[string toupper $side] $insts
    lappend pad_insts {*}$insts
}

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] \
    [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows
global_connect

# Every pad must be placed, or the list above has left one out.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isFixed]} {
        utl::error FLW 3 "Pad [$inst getName] is not in the side lists."
    }
}

# TIES
# One tie cell for each load, so that no constant net spans the die.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/[lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/[lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# REPORT
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "die                  %.2f x %.2f um" $die_width $die_height]
puts $report [format "core                 %.2f x %.2f um at (%.2f, %.2f)" \
    $core_width $core_height $core_x0 $core_y0]
puts $report [format "standard cells       %.0f um2" $cell_area]
puts $report [format "scan growth          %.0f um2 over %d flops" $scan_growth $flop_count]
puts $report [format "macros               %.0f um2" $macro_area]
puts $report [format "sized utilization    %.2f%%" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $report_dir/2_floorplan.txt]
tee -file $report_dir/2_floorplan.txt -append {report_design_area}

write_stage 2_floorplan
