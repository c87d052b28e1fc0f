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
set_input_delay -clock core_clk -max 5.0 [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -min 0.0 [get_ports {test_mode scan_en}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
