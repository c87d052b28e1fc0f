# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]   ;# pF

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# MARGINS
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# RESET
# rst_n is asserted asynchronously and released through a synchronizer in each domain, or drives the registers
# directly in test mode, so it is bounded like a clock crossing and has no hold check. Both end on registers:
# without -to, every antenna diode on a reset net counted as an endpoint of both (run G6 added four in shift
# and capture).
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n] -to [all_registers]

# The sign-off command's clock arrival helpers; the flow's branch balance reads register latencies
# with them.
source /opt/signoff/sdc.tcl
