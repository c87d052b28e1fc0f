// Undercroft-DAS chip top: pad ring around the demodulator core.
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

    // CORE SIDE OF THE PADS
    logic        core_clk_in;
    logic        adc_clk_in;
    logic        host_rx_clk_in;
    logic        rst_n_in;
    logic        test_mode_in;
    logic        scan_en_in;
    logic [23:0] adc_data_in;
    logic        host_rx_valid_in;
    logic [3:0]  host_rx_data_in;
    logic [7:0]  scan_in_in;
    logic        host_tx_clk_out;
    logic        host_tx_valid_out;
    logic [7:0]  host_tx_data_out;
    logic        laser_trig_out;
    logic [5:0]  laser_step_out;
    logic [3:0]  status_out;
    logic [7:0]  scan_out_out;

    // INPUT PADS
    sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_in));
    sg13g2_IOPadIn u_pad_host_rx_clk (.pad(host_rx_clk), .p2c(host_rx_clk_in));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
    sg13g2_IOPadIn u_pad_host_rx_valid (.pad(host_rx_valid), .p2c(host_rx_valid_in));

    for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : gen_adc_data_pad
        sg13g2_IOPadIn u_pad (.pad(adc_data[bit_index]), .p2c(adc_data_in[bit_index]));
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_host_rx_data_pad
        sg13g2_IOPadIn u_pad (.pad(host_rx_data[bit_index]), .p2c(host_rx_data_in[bit_index]));
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_scan_in_pad
        sg13g2_IOPadIn u_pad (.pad(scan_in[bit_index]), .p2c(scan_in_in[bit_index]));
    end

    // OUTPUT PADS
    // The host link uses the strongest driver so that its clock and data edges match at 5 pF.
    sg13g2_IOPadOut30mA u_pad_host_tx_clk (.pad(host_tx_clk), .c2p(host_tx_clk_out));
    sg13g2_IOPadOut30mA u_pad_host_tx_valid (.pad(host_tx_valid), .c2p(host_tx_valid_out));
    sg13g2_IOPadOut16mA u_pad_laser_trig (.pad(laser_trig), .c2p(laser_trig_out));

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_host_tx_data_pad
        sg13g2_IOPadOut30mA u_pad (.pad(host_tx_data[bit_index]), .c2p(host_tx_data_out[bit_index]));
    end

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_laser_step_pad
        sg13g2_IOPadOut16mA u_pad (.pad(laser_step[bit_index]), .c2p(laser_step_out[bit_index]));
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_status_pad
        sg13g2_IOPadOut16mA u_pad (.pad(status[bit_index]), .c2p(status_out[bit_index]));
    end

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_scan_out_pad
        sg13g2_IOPadOut16mA u_pad (.pad(scan_out[bit_index]), .c2p(scan_out_out[bit_index]));
    end

    // SUPPLY PADS
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

    // CORE
    undercroft_core u_core (
        .core_clk      (core_clk_in),
        .adc_clk       (adc_clk_in),
        .host_rx_clk   (host_rx_clk_in),
        .rst_n         (rst_n_in),
        .test_mode     (test_mode_in),
        .scan_en       (scan_en_in),
        .adc_data      (adc_data_in),
        .host_rx_valid (host_rx_valid_in),
        .host_rx_data  (host_rx_data_in),
        .scan_in       (scan_in_in),
        .host_tx_clk   (host_tx_clk_out),
        .host_tx_valid (host_tx_valid_out),
        .host_tx_data  (host_tx_data_out),
        .laser_trig    (laser_trig_out),
        .laser_step    (laser_step_out),
        .status        (status_out),
        .scan_out      (scan_out_out)
    );

endmodule
