yosys -import
source flow/common.tcl

set top $::env(TOP)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# LIBRARIES
# Kit cells, pads and SRAMs are read as black boxes, so the instances written in the RTL stay as they are.
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# SOURCES
set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions --compat=vcs]
foreach master $sram_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep every kit cell that the RTL instantiates.
setattr -set keep 1 t:sg13g2_*

# GENERIC SYNTHESIS
# Without -noabc the generic pass maps adders to slow ripple chains before the delay-oriented map below.
synth -top $top -flatten -noabc
chformal -remove
delete t:\$print

# REGISTER NAMES
# Each flop is named after the single-bit wire it drives, for example u_core.u_afe.capture_q[3]_reg.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set stdcell_lib [lindex $slow_libs 0]

techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

setundef -zero

set constraint_file $result_dir/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 6.0"
close $file

# ABC runs a delay-oriented map script in place of its default one. The script has no buffering
# step, so there are no ABC buffers to remove afterwards.
abc -script flow/abc.script -liberty $stdcell_lib {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge

# REPORTS
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped

set stat [tee -q -s result.json stat -json]
set counts [dict get $stat design num_cells_by_type]
set classes {macros pads flops buffers ties clock_cells logic}
foreach class $classes {
    set class_count($class) 0
    set class_area($class) 0.0
}
dict for {type count} $counts {
    set area [rtlil::get_attr -mod -string $type area]
    switch -glob -- $type {
        RM_IHPSG13_* { set class macros }
        sg13g2_IOPad* { set class pads }
        sg13g2_dfrbp* { set class flops }
        sg13g2_buf_* { set class buffers }
        sg13g2_tie* { set class ties }
        sg13g2_lgcp_* - sg13g2_mux2_2 { set class clock_cells }
        default { set class logic }
    }
    incr class_count($class) $count
    set class_area($class) [expr {$class_area($class) + $count * $area}]
}

set std_count 0
set std_area 0.0
foreach class {flops buffers ties clock_cells logic} {
    incr std_count $class_count($class)
    set std_area [expr {$std_area + $class_area($class)}]
}
set file [open $report_dir/synth_area.txt w]
puts $file [format "%-28s %8s %14s" class cells area_um2]
foreach class $classes {
    puts $file [format "%-28s %8d %14.1f" $class $class_count($class) $class_area($class)]
}
puts $file [format "%-28s %8d %14.1f" "standard cells" $std_count $std_area]
puts $file [format "%-28s %8d %14.1f" "standard cells, no buffers" \
    [expr {$std_count - $class_count(buffers)}] [expr {$std_area - $class_area(buffers)}]]
close $file
log [exec cat $report_dir/synth_area.txt]

write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v
