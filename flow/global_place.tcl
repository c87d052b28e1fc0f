source flow/open.tcl
read_stage 5_pdn
read_constraints

set block [ord::get_db_block]

# ADC CAPTURE
# Each ADC input runs from its pad straight to its capture register, and adc_clk from its pad to
# the clock mux. These cells are put at the core's west edge in the row facing their pad and held
# there, and their pad nets get no buffer.
proc row_at {block y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] == [[$block getCoreArea] xMin]} {
            return $row
        }
    }
    utl::error FLW 40 "No row at the core's west edge at y [ord::dbu_to_microns $y] um."
}
foreach port [$block getBTerms] {
    if {![string match adc_data* [$port getName]] && [$port getName] != "adc_clk"} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        set pad [$iterm getInst]
        if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            continue
        }
        set net [[$pad findITerm p2c] getNet]
        $net setDoNotTouch 1
        set pad_box [$pad getBBox]
        set row [row_at $block [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
        set x [[$row getBBox] xMin]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            $cell setOrient [$row getOrient]
            $cell setLocation $x [[$row getBBox] yMin]
            $cell setPlacementStatus FIRM
            set x [expr {$x + [[$cell getMaster] getWidth]}]
        }
    }
}

# GLOBAL PLACEMENT
# Timing-driven placement is off by default. Before repair the slack is set by the unbuffered scan
# enable and reset nets, which span every register, so it has nothing useful to weigh. The column
# gaps carry soft blockages from the macro stage.
set placement_density 0.60
set timing_driven 0
set placement_args [list -density $placement_density -skip_io]
if {$timing_driven} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

estimate_parasitics -placement
tee -file $report_dir/6_1_global_place.txt {report_design_area}
tee -file $report_dir/6_1_global_place.txt -append {report_worst_slack -max -digits 3}
tee -file $report_dir/6_1_global_place.txt -append {report_tns -digits 3}

write_stage 6_1_global_place
