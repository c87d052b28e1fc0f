# Over the SRAMs, signal nets keep off Metal4, where the macros' own supplies lie, and take at most
# half of TopMetal1. A band of 10 um along each macro's edge stays open for its pins. The global
# route stage sets this before it routes, and the ECO before it guides its nets again.
#
# Without it, long nets that cross a macro are guided onto Metal4 and TopMetal1 over it, and the
# detailed router leaves shorts there against the macro's VDD and VSS on Metal4 and between the
# crossing nets on Metal5 and TopMetal1: run G5's ECO left 41 markers over swa3 and swb2, run G7's
# first ECO attempt 25 and then 28 over one SRAM at x 1,761 to 1,777 um, and run G11's detailed
# route stage needed 41 iterations (96 min, against 12 in run G10) to clear its last markers, all
# in one strip over swa3 and swb2 (x 1,048 to 1,134 um, y 1,108 to 1,763 um).
proc keep_routes_off_srams {block} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set region [list \
            [expr {[ord::dbu_to_microns [$box xMin]] + 10.0}] [expr {[ord::dbu_to_microns [$box yMin]] + 10.0}] \
            [expr {[ord::dbu_to_microns [$box xMax]] - 10.0}] [expr {[ord::dbu_to_microns [$box yMax]] - 10.0}]]
        set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
        set_global_routing_region_adjustment $region -layer TopMetal1 -adjustment 0.5
    }
}
