// Chip top for the testbench with a 32-lane correlator and no pad ring.
module undercroft (
    input  logic        core_clk,
    input  logic        adc_clk,
    input  logic        host_rx_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [23:0] adc_data,
    input  logic        host_rx_valid,
    input  logic [3:0]  host_rx_data,
    input  logic [7:0]  scan_in,
    output logic        host_tx_clk,
    output logic        host_tx_valid,
    output logic [7:0]  host_tx_data,
    output logic        laser_trig,
    output logic [5:0]  laser_step,
    output logic [3:0]  status,
    output logic [7:0]  scan_out
);

    undercroft_core #(
        .LANES (32)
    ) u_core (
        .core_clk      (core_clk),
        .adc_clk       (adc_clk),
        .host_rx_clk   (host_rx_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .adc_data      (adc_data),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .scan_in       (scan_in),
        .host_tx_clk   (host_tx_clk),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .laser_trig    (laser_trig),
        .laser_step    (laser_step),
        .status        (status),
        .scan_out      (scan_out)
    );

endmodule
