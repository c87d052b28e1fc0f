// Group clock gates, clock selection, reset synchronizers and soft resets.
module clock_reset_control (
    input  logic       core_clk,
    input  logic       adc_clk,
    input  logic       host_rx_clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       reset_adc_request,
    input  logic       reset_rx_request,
    input  logic       reset_core_request,
    output logic [3:0] clk_group,
    output logic       clk_adc,
    output logic       clk_rx,
    output logic       rst_core_n,
    output logic       rst_datapath_n,
    output logic       datapath_stop,
    output logic       rst_adc_n,
    output logic       rst_adc_fifo_n,
    output logic       rst_rx_n,
    output logic       rst_rx_fifo_n,
    output logic       scan_enable,
    output logic       adc_reset_busy,
    output logic       rx_reset_busy,
    output logic       core_reset_busy
);

    localparam int ADC = 0;
    localparam int RX = 1;
    localparam int CORE = 2;

    // TEST CLOCK CONTROLLER
    logic [3:0] gate_enable;

    test_clock_control u_test_clock (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .gate_enable (gate_enable),
        .scan_enable (scan_enable)
    );

    // GROUP CLOCK GATES
    logic [3:0] group_enable;

    assign group_enable = test_mode ? gate_enable : 4'b1111;

    clock_gate u_group_gate_0 (
        .clk         (core_clk),
        .enable      (group_enable[0]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[0])
    );

    clock_gate u_group_gate_1 (
        .clk         (core_clk),
        .enable      (group_enable[1]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[1])
    );

    clock_gate u_group_gate_2 (
        .clk         (core_clk),
        .enable      (group_enable[2]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[2])
    );

    clock_gate u_group_gate_3 (
        .clk         (core_clk),
        .enable      (group_enable[3]),
        .test_enable (1'b0),
        .gated_clk   (clk_group[3])
    );

    // ADC AND RECEIVE CLOCK SELECTION
    clock_mux u_adc_clock_mux (
        .functional_clk (adc_clk),
        .test_clk       (clk_group[0]),
        .select_test    (test_mode),
        .clk_out        (clk_adc)
    );

    clock_mux u_rx_clock_mux (
        .functional_clk (host_rx_clk),
        .test_clk       (clk_group[3]),
        .select_test    (test_mode),
        .clk_out        (clk_rx)
    );

    // CHIP RESET IN THE CORE DOMAIN
    reset_sync u_core_reset (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .reset_request (1'b0),
        .rst_out_n     (rst_core_n)
    );

    // SOFT RESET PULSES
    logic [2:0]      soft_request;
    logic [2:0][4:0] pulse_count;    // cycles left of each 16-cycle pulse
    logic [2:0]      pulse_active;
    logic            adc_reset_pulse;
    logic            rx_reset_pulse;
    logic            datapath_reset_pulse;

    assign soft_request[ADC] = reset_adc_request;
    assign soft_request[RX] = reset_rx_request;
    assign soft_request[CORE] = reset_core_request;

    always_ff @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pulse_count <= '0;
        end else begin
            for (int d = 0; d < 3; d++) begin
                if (soft_request[d]) begin
                    pulse_count[d] <= 5'd16;
                end else if (pulse_active[d]) begin
                    pulse_count[d] <= pulse_count[d] - 5'd1;
                end
            end
        end
    end

    for (genvar d = 0; d < 3; d++) begin : gen_pulse_active
        assign pulse_active[d] = pulse_count[d] != 5'd0;
    end

    // The pulses are registered after the OR so that no decode glitch reaches an asynchronous reset.
    always_ff @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            adc_reset_pulse <= 1'b0;
            rx_reset_pulse <= 1'b0;
            datapath_reset_pulse <= 1'b0;
        end else begin
            adc_reset_pulse <= pulse_active[ADC] || pulse_active[CORE];
            rx_reset_pulse <= pulse_active[RX] || pulse_active[CORE];
            datapath_reset_pulse <= pulse_active[CORE];
        end
    end

    // DATAPATH STOP
    // Output registers on the chip reset take reset_core from this register instead of the datapath
    // reset, so they stop on a clock edge. It is held low in test mode, as the soft requests are.
    assign datapath_stop = datapath_reset_pulse && !test_mode;

    // DOMAIN RESETS
    reset_sync u_datapath_reset (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .reset_request (datapath_reset_pulse),
        .rst_out_n     (rst_datapath_n)
    );

    reset_sync u_adc_reset (
        .clk           (clk_adc),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .reset_request (adc_reset_pulse),
        .rst_out_n     (rst_adc_n)
    );

    reset_sync u_adc_fifo_reset (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .reset_request (adc_reset_pulse),
        .rst_out_n     (rst_adc_fifo_n)
    );

    reset_sync u_rx_reset (
        .clk           (clk_rx),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .reset_request (rx_reset_pulse),
        .rst_out_n     (rst_rx_n)
    );

    reset_sync u_rx_fifo_reset (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .reset_request (rx_reset_pulse),
        .rst_out_n     (rst_rx_fifo_n)
    );

    // RELEASE REPORTS
    logic [2:0] released;
    logic       adc_released;
    logic       rx_released;

    sync_2ff u_adc_release_sync (
        .clk      (core_clk),
        .rst_n    (rst_core_n),
        .data_in  (rst_adc_n),
        .data_out (adc_released)
    );

    sync_2ff u_rx_release_sync (
        .clk      (core_clk),
        .rst_n    (rst_core_n),
        .data_in  (rst_rx_n),
        .data_out (rx_released)
    );

    assign released[ADC] = adc_released;
    assign released[RX] = rx_released;
    assign released[CORE] = rst_datapath_n && adc_released && rx_released;

    // BUSY FLAGS
    // A release is taken only once the pulse counter is empty, when the domain has long been seen in reset.
    logic [2:0] busy;

    always_ff @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            busy <= 3'b000;
        end else begin
            for (int d = 0; d < 3; d++) begin
                if (soft_request[d]) begin
                    busy[d] <= 1'b1;
                end else if (!pulse_active[d] && released[d]) begin
                    busy[d] <= 1'b0;
                end
            end
        end
    end

    assign adc_reset_busy = busy[ADC];
    assign rx_reset_busy = busy[RX];
    assign core_reset_busy = busy[CORE];

endmodule
