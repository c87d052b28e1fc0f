// Four-state check that no control output of the chip is unknown after reset.
`timescale 1ns/1ps

module x_check_tb;

    localparam real PERIOD = 10.0;            // core_clk and adc_clk, ns
    localparam int  POWER_UP_CYCLES = 4;
    localparam int  RESET_CYCLES = 16;        // the specification's minimum for rst_n
    localparam int  CHECK_CYCLES = 4000;
    localparam int  READ_AT = 200;            // cycles after the release
    localparam int  RUN_AT = 400;

    // PINS
    logic        core_clk = 1'b0;
    logic        adc_clk = 1'b1;
    logic        host_rx_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [23:0] adc_data = 24'd0;
    logic        host_rx_valid = 1'b0;
    logic [3:0]  host_rx_data = 4'd0;
    logic [7:0]  scan_in = 8'd0;
    wire         host_tx_clk;
    wire         host_tx_valid;
    wire  [7:0]  host_tx_data;
    wire         laser_trig;
    wire  [5:0]  laser_step;
    wire  [3:0]  status;
    wire  [7:0]  scan_out;

    undercroft dut (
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

    // CLOCKS
    // adc_clk runs half a period behind core_clk and host_rx_clk rises on falling edges of core_clk, as in the main bench.
    initial begin
        forever begin
            #(PERIOD / 2.0);
            core_clk = !core_clk;
            adc_clk = !adc_clk;
            if (adc_clk)
                host_rx_clk = !host_rx_clk;
        end
    end

    // ADC STREAM
    // A defined ramp keeps the front end busy with known data.
    always @(negedge adc_clk)
        adc_data <= {adc_data[23:12] + 12'd3, adc_data[11:0] + 12'd5};

    // HOST PACKETS
    function automatic [7:0] crc8(input [7:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc = crc ^ data;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
            crc8 = crc;
        end
    endfunction

    task automatic send_byte(input [7:0] data);
        begin
            @(posedge host_rx_clk);
            #1.0;
            host_rx_valid = 1'b1;
            host_rx_data = data[3:0];
            @(posedge host_rx_clk);
            #1.0;
            host_rx_data = data[7:4];
        end
    endtask

    task automatic end_packet;
        begin
            @(posedge host_rx_clk);
            #1.0;
            host_rx_valid = 1'b0;
            host_rx_data = 4'd0;
        end
    endtask

    task automatic read_register(input [7:0] address);
        reg [7:0] crc;
        begin
            crc = crc8(crc8(8'h00, 8'h02), address);
            send_byte(8'h02);
            send_byte(address);
            send_byte(crc);
            end_packet;
        end
    endtask

    task automatic write_register(input [7:0] address, input [31:0] data);
        reg [7:0] crc;
        begin
            crc = crc8(8'h00, 8'h01);
            crc = crc8(crc, address);
            crc = crc8(crc, data[31:24]);
            crc = crc8(crc, data[23:16]);
            crc = crc8(crc, data[15:8]);
            crc = crc8(crc, data[7:0]);
            send_byte(8'h01);
            send_byte(address);
            send_byte(data[31:24]);
            send_byte(data[23:16]);
            send_byte(data[15:8]);
            send_byte(data[7:0]);
            send_byte(crc);
            end_packet;
        end
    endtask

    // SEQUENCE
    integer cycle = -1000000;                 // core_clk cycles since the release
    reg     checking = 1'b0;

    always @(posedge core_clk)
        cycle = cycle + 1;

    initial begin
        repeat (POWER_UP_CYCLES)
            @(negedge core_clk);
        #1.0;
        rst_n = 1'b0;
        repeat (RESET_CYCLES)
            @(negedge core_clk);

        // Release away from every clock edge, so the release needs no tie-break.
        #1.0;
        rst_n = 1'b1;
        cycle = 0;
        checking = 1'b1;
        $display("XCHECK release %0.1f", $realtime);

        wait (cycle == READ_AT);
        read_register(8'h00);
        wait (cycle == RUN_AT);
        write_register(8'h01, 32'h0000_0001);
        wait (cycle == CHECK_CYCLES);
        report;
        $finish;
    end

    // CHECK
    // Outputs are sampled in the middle of both core_clk phases, so the forwarded clock is seen high and low.
    integer unknown_samples = 0;
    integer first_unknown_cycle = -1;
    integer samples = 0;
    integer tx_bytes = 0;
    integer triggers = 0;
    reg     last_trig = 1'b0;
    reg     [7:0] first_byte = 8'h00;
    reg     [6:0] unknown_groups = 7'd0;

    task automatic sample(input string phase);
        reg [6:0] unknown;
        begin
            unknown[0] = ^laser_trig === 1'bx;
            unknown[1] = ^laser_step === 1'bx;
            unknown[2] = ^status === 1'bx;
            unknown[3] = ^host_tx_valid === 1'bx;
            unknown[4] = ^host_tx_clk === 1'bx;
            unknown[5] = ^host_tx_data === 1'bx;
            unknown[6] = ^scan_out === 1'bx;
            samples = samples + 1;
            if (unknown != 7'd0) begin
                if (unknown_samples < 20)
                    $display("XCHECK unknown cycle %0d %0s laser_trig %b laser_step %b status %b host_tx_valid %b host_tx_clk %b host_tx_data %b scan_out %b",
                             cycle, phase, laser_trig, laser_step, status, host_tx_valid, host_tx_clk,
                             host_tx_data, scan_out);
                if (first_unknown_cycle < 0)
                    first_unknown_cycle = cycle;
                unknown_samples = unknown_samples + 1;
                unknown_groups = unknown_groups | unknown;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (checking) begin
            #(PERIOD / 4.0);
            sample("high");
            #(PERIOD / 2.0);
            sample("low");
        end
    end

    // ACTIVITY
    // The run is only useful if the outputs moved, so bursts and triggers are counted.
    always @(posedge host_tx_clk) begin
        if (checking && host_tx_valid === 1'b1) begin
            if (tx_bytes == 0)
                first_byte = host_tx_data;
            tx_bytes = tx_bytes + 1;
        end
    end

    always @(posedge core_clk) begin
        if (checking && laser_trig === 1'b1 && last_trig !== 1'b1)
            triggers = triggers + 1;
        last_trig = laser_trig;
    end

    // Outputs before and during reset are reported, not judged. Unknowns at power-up show that the
    // simulation starts from an unknown state.
    reg [6:0] power_up_unknown = 7'd0;
    reg [6:0] reset_unknown = 7'd0;

    function automatic [6:0] unknown_now;
        unknown_now = {^scan_out === 1'bx, ^host_tx_data === 1'bx, ^host_tx_clk === 1'bx,
                       ^host_tx_valid === 1'bx, ^status === 1'bx, ^laser_step === 1'bx,
                       ^laser_trig === 1'bx};
    endfunction

    always @(negedge core_clk) begin
        if (rst_n && !checking)
            power_up_unknown = power_up_unknown | unknown_now();
        if (!rst_n)
            reset_unknown = unknown_now();
    end

    task automatic report;
        begin
            $display("XCHECK cycles %0d samples %0d unknown_samples %0d first_unknown_cycle %0d",
                     cycle, samples, unknown_samples, first_unknown_cycle);
            $display("XCHECK unknown_outputs %b at_power_up %b at_reset_end %b", unknown_groups,
                     power_up_unknown, reset_unknown);
            $display("XCHECK tx_bytes %0d first_byte %0d triggers %0d", tx_bytes, first_byte, triggers);
            $display("XCHECK done");
        end
    endtask

endmodule
