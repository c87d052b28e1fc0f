# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend cell_lefs $sram_dir/lef/$master.lef
}

set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# CELL CHOICE
# The scan twins stay out of synthesis so that scan replacement finds every plain flop.
# Input pads would otherwise be used by ABC as buffers.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_IOPad*
}
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
set buffer_cell sg13g2_buf_4

set thread_count 4
