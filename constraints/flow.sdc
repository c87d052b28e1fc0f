# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
create_clock -name host_rx_clk -period 20.0 [get_ports host_rx_clk]

# core_clk leaves through the packet unit's clock gate and its pad, and the host samples the data on this edge.
create_generated_clock -name host_tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports host_tx_clk]

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional.tcl]

# TEST PINS
# test_mode and scan_en stay free here, so that the flow also times the scan paths and the test clocking at the
# functional period. They take core_clk's edge itself rather than a register's, because test_mode selects the
# clock ahead of some of core_clk's registers. test_mode changes only while the tester parks core_clk, and
# scan_en passes a synchronizer in the test clock controller, so both are bounded like the reset and have no
# hold check.
# test_mode is static in every sign-off mode, so it takes no board delay here; with 5 ns its reset-bypass path
# into every register's reset pin would set the repair targets for a path that sign-off never times.
set_input_delay -clock core_clk -max 0.0 [get_ports test_mode]
set_input_delay -clock core_clk -max 5.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports {test_mode scan_en}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
# test_mode reaches laser_trig, host_tx_valid and scan_out only through the gates that hold them in
# test mode. Against the outputs' board budgets its 10 ns bound left 2 ns for laser_trig, which the
# pad and the pin's buffer tree alone exceed, on a path that no sign-off mode has.
set_false_path -from [get_ports test_mode] -to [get_ports {laser_trig host_tx_valid scan_out[*]}]

# TEST CLOCK MUXES
# With test_mode free, core_clk would also reach the ADC and receive registers through the test inputs of their
# clock muxes and turn every pad input into a crossing. The flow stops it there; sign-off times those registers
# on core_clk in its shift and capture modes.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins {u_core.u_clkrst.u_adc_clock_mux.u_cell/A1 u_core.u_clkrst.u_rx_clock_mux.u_cell/A1}]
