source flow/open.tcl
read_stage 9_2_eco_fix

# SUPPLY CONNECTIONS
# Filler and antenna cells from the routing stage get their rails here too.
global_connect

# CHECKS
check_placement

set block [ord::get_db_block]

# NAMES
# The routing stage names each macro antenna diode after its pin, with the pin's bus brackets and the
# instance path's dots. Readers of the netlist and the parasitics take those for bus bits and
# hierarchy and miss the cell (run F1's power analysis stopped on one), so the diodes are numbered.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match antenna_* $name] && [regexp {[.\[\]]} $name]} {
        if {[$block findInst antenna_macro_$renamed] != "NULL" || ![$inst rename antenna_macro_$renamed]} {
            utl::error FLW 101 "cannot rename $name to antenna_macro_$renamed"
        }
        incr renamed
    }
}
puts "macro antenna diodes renamed: $renamed"
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    utl::error FLW 100 "$unplaced instances are not placed."
}

# CELL COUNTS
# Masters without function (core and pad fillers, corners, bond pads) are left out of the netlist,
# since some of their simulation models have no ports and the bond pad has no model.
set physical_only {}
array set instances {}
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    switch -glob -- $type {
        BLOCK* { set class macros }
        PAD_SPACER { set class "pad fillers and corners" }
        PAD* { set class pads }
        COVER* { set class "bond pads" }
        CORE_SPACER { set class "core fillers and decaps" }
        CORE_ANTENNACELL { set class "antenna diodes" }
        default { set class "standard cells" }
    }
    if {$type == "PAD_SPACER" || $type == "CORE_SPACER" || [string match COVER* $type]} {
        if {[lsearch -exact $physical_only [$master getName]] < 0} {
            lappend physical_only [$master getName]
        }
    }
    incr instances($class)
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area($class) [expr {[info exists area($class)] ? $area($class) + $cell_area : $cell_area}]
}

set report [open $report_dir/10_final_cells.txt w]
set die [$block getDieArea]
puts $report [format "die                      %.2f x %.2f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
foreach class {"standard cells" "antenna diodes" "core fillers and decaps" macros pads \
        "pad fillers and corners" "bond pads"} {
    if {![info exists instances($class)]} {
        set instances($class) 0
        set area($class) 0.0
    }
    puts $report [format "%-24s %7d  %12.0f um2" $class $instances($class) $area($class)]
}
puts $report [format "%-24s %7d" "instances" [llength [$block getInsts]]]
puts $report [format "%-24s %7d" "nets" [llength [$block getNets]]]
puts $report "left out of the netlist   [lsort $physical_only]"
close $report
puts [exec cat $report_dir/10_final_cells.txt]

# VIEWS
write_stage 10_final
write_def $result_dir/10_final.def
write_verilog -remove_cells $physical_only $result_dir/10_final.v

# LAYOUT VIEWS
# The stream step reads the flow's own LEFs and each master's layout from the kit. The bond pad
# has no layout in the kit, so the platform's, drawn to its LEF, is taken.
set gds_files [list \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
    lappend gds_files $sram_dir/gds/$master.gds
}
set views [open $result_dir/10_final_views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs] {
    puts $views "lef [file normalize $lef]"
}
foreach gds $gds_files {
    if {![file exists $gds]} {
        utl::error FLW 101 "No layout $gds."
    }
    puts $views "gds [file normalize $gds]"
}
close $views
