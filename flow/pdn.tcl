source flow/open.tcl
read_stage 4_scan_replace

set block [ord::get_db_block]
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring taps the core supply rails of the pad ring on TopMetal2, at every pad that carries
# them. Those rails are fed only through the twelve core supply pads. The two rings stand 5 um
# apart, the kit's recommended space beside a TopMetal2 line wider than 5 um over a run of more
# than 50 um (TM2.bR).
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
set mesh_width 3.2
set mesh_pitch 75.6
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
    -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
    -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, VDD! only in the bottom 39 um of an R0 macro and
# VDDARRAY! above it. Metal5 straps at a 15 um pitch cross both, and the core mesh on TopMetal1
# lands on the straps.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Standard cells are not placed yet, so this covers pads, ring, mesh and macros. The full check
# follows detailed placement.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/5_pdn_$net.rpt
}

write_stage 5_pdn
