# PORT BUDGETS
# The board's budgets count from the clock's edge at its own pin, as the specification's pad timing
# reads them; the clock tree's insertion delay is the chip's to cover.

# CORE_CLK PORTS

set_input_delay -clock core_clk -max 5.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]

set_output_delay -clock core_clk -max 1.0 [get_ports {status[*] scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {status[*] scan_out[*]}]

# LASER
set laser_ports [get_ports {laser_trig laser_step[*]}]

set_output_delay -clock core_clk -max 8.0 $laser_ports
set_output_delay -clock core_clk -min 0.0 $laser_ports

# The sequencer changes the laser outputs only on alternate core_clk cycles and holds them for two, as the
# testbench asserts (laser_multicycle), so the laser driver samples them as 50 MHz system-synchronous signals.
set_multicycle_path 2 -setup -to $laser_ports
set_multicycle_path 1 -hold -to $laser_ports

# ADC
set_input_delay -clock adc_clk -max 6.5 [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -min 1.0 [get_ports {adc_data[*]}]

# HOST RECEIVE
set_input_delay -clock host_rx_clk -max 9.0 [get_ports {host_rx_valid host_rx_data[*]}]
set_input_delay -clock host_rx_clk -min 0.0 [get_ports {host_rx_valid host_rx_data[*]}]

# HOST TRANSMIT
set_output_delay -clock host_tx_clk -max 4.0 [get_ports {host_tx_valid host_tx_data[*]}]
set_output_delay -clock host_tx_clk -min 0.0 [get_ports {host_tx_valid host_tx_data[*]}]

# CLOCK CROSSINGS
# adc_clk and core_clk meet only at the sample FIFO, whose Gray pointers pass two-stage synchronizers and whose
# words are read only behind the synchronized write pointer, and at the ADC domain's reset requests. The skew
# between the pointer bits stays within one core_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# host_rx_clk and core_clk meet only at the packet FIFO and at the receive domain's reset requests, which are
# synchronized in the same way and bounded to one core_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_rx_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_rx_clk]
