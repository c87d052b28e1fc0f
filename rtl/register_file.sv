// Host-visible configuration and status registers with the error counters.
module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        register_write,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        bad_packet,
    input  logic        rejected,
    input  logic        dropped_read,
    input  logic        chip_idle,
    input  logic        running,
    input  logic        adc_reset_busy,
    input  logic        rx_reset_busy,
    input  logic        core_reset_busy,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [13:0] bist_result,
    input  logic        fifo_overflow,
    input  logic        fifo_underflow,
    input  logic [15:0] sweep_count,
    input  logic [5:0]  pulse_index,
    input  logic [23:0] correlator_cycles,
    input  logic [23:0] estimate_latency,
    input  logic [23:0] window_sample,
    input  logic        window_done,
    input  logic [13:0] window_clipped_samples,
    input  logic [13:0] window_first_clipped,
    output logic        run,
    output logic [15:0] pulse_period,
    output logic [10:0] window_delay,
    output logic [11:0] offset_i,
    output logic [11:0] offset_q,
    output logic [3:0]  alpha_shift,
    output logic [15:0] shift_gain,
    output logic        reset_adc_request,
    output logic        reset_rx_request,
    output logic        reset_core_request,
    output logic        idle,
    output logic        status_running,
    output logic        status_error
);

    localparam logic [7:0] ADDRESS_ID               = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL          = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS           = 8'h02;
    localparam logic [7:0] ADDRESS_PULSE_PERIOD     = 8'h03;
    localparam logic [7:0] ADDRESS_WINDOW_DELAY     = 8'h04;
    localparam logic [7:0] ADDRESS_OFFSET           = 8'h05;
    localparam logic [7:0] ADDRESS_FILTER           = 8'h06;
    localparam logic [7:0] ADDRESS_ERRORS           = 8'h07;
    localparam logic [7:0] ADDRESS_BIST_RESULT      = 8'h08;
    localparam logic [7:0] ADDRESS_SWEEP            = 8'h09;
    localparam logic [7:0] ADDRESS_CORR_CYCLES      = 8'h0A;
    localparam logic [7:0] ADDRESS_ESTIMATE_LATENCY = 8'h0B;
    localparam logic [7:0] ADDRESS_WINDOW_SAMPLE    = 8'h0C;
    localparam logic [7:0] ADDRESS_CLIP_COUNT       = 8'h0D;

    localparam logic [31:0] CHIP_ID = 32'h55444153;

    // CONFIGURATION
    // A reset_core request also clears run, even when the same write sets it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            pulse_period <= 16'd12288;
            window_delay <= 11'd64;
            offset_i <= 12'd0;
            offset_q <= 12'd0;
            alpha_shift <= 4'd4;
            shift_gain <= 16'h0100;
        end else if (register_write) begin
            case (write_address)
                ADDRESS_CONTROL: begin
                    run <= write_data[0] && !write_data[10];
                end
                ADDRESS_PULSE_PERIOD: begin
                    pulse_period <= write_data[15:0];
                end
                ADDRESS_WINDOW_DELAY: begin
                    window_delay <= write_data[10:0];
                end
                ADDRESS_OFFSET: begin
                    offset_i <= write_data[11:0];
                    offset_q <= write_data[27:16];
                end
                ADDRESS_FILTER: begin
                    alpha_shift <= write_data[3:0];
                    shift_gain <= write_data[31:16];
                end
                default: begin
                end
            endcase
        end
    end

    // SOFT RESET REQUESTS
    logic control_write;

    assign control_write = register_write && write_address == ADDRESS_CONTROL;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_adc_request <= 1'b0;
            reset_rx_request <= 1'b0;
            reset_core_request <= 1'b0;
        end else begin
            reset_adc_request <= control_write && write_data[8];
            reset_rx_request <= control_write && write_data[9];
            reset_core_request <= control_write && write_data[10];
        end
    end

    // ERROR COUNTERS
    logic       errors_clear;
    logic [7:0] bad_packets_q;
    logic [7:0] rejected_q;
    logic [7:0] dropped_reads_q;

    assign errors_clear = register_write && write_address == ADDRESS_ERRORS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_packets_q <= 8'd0;
            rejected_q <= 8'd0;
            dropped_reads_q <= 8'd0;
        end else if (errors_clear) begin
            bad_packets_q <= 8'd0;
            rejected_q <= 8'd0;
            dropped_reads_q <= 8'd0;
        end else begin
            if (bad_packet && bad_packets_q != 8'd255) begin
                bad_packets_q <= bad_packets_q + 8'd1;
            end
            if (rejected && rejected_q != 8'd255) begin
                rejected_q <= rejected_q + 8'd1;
            end
            if (dropped_read && dropped_reads_q != 8'd255) begin
                dropped_reads_q <= dropped_reads_q + 8'd1;
            end
        end
    end

    // CLIP COUNT
    logic [13:0] clipped_samples_q;
    logic [13:0] first_clipped_q;
    logic [7:0]  clipped_windows_q;
    logic [7:0]  clipped_windows_base;
    logic        window_clipped;

    // A window had a clipped sample exactly when it has a first one.
    assign window_clipped = window_done && window_first_clipped != 14'h3FFF;

    assign clipped_windows_base = errors_clear ? 8'd0 : clipped_windows_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped_samples_q <= 14'd0;
            first_clipped_q <= 14'd0;
        end else if (window_done) begin
            clipped_samples_q <= window_clipped_samples;
            first_clipped_q <= window_first_clipped;
        end
    end

    // Unlike the other counters, a window that ends in the cycle of a clear is counted after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped_windows_q <= 8'd0;
        end else if (errors_clear || (window_clipped && clipped_windows_q != 8'd255)) begin
            clipped_windows_q <= clipped_windows_base + 8'(window_clipped);
        end
    end

    // STATUS PINS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
            status_running <= 1'b0;
            status_error <= 1'b0;
        end else begin
            idle <= chip_idle;
            status_running <= running;
            status_error <= fifo_overflow || fifo_underflow || bad_packets_q != 8'd0 || rejected_q != 8'd0 || dropped_reads_q != 8'd0;
        end
    end

    // READ
    logic [31:0] status_word;

    assign status_word = {22'd0, fifo_underflow, fifo_overflow, bist_pass, bist_done, bist_busy, core_reset_busy, rx_reset_busy, adc_reset_busy, idle, running};

    always_comb begin
        case (read_address)
            ADDRESS_ID:               read_data = CHIP_ID;
            ADDRESS_CONTROL:          read_data = {31'd0, run};
            ADDRESS_STATUS:           read_data = status_word;
            ADDRESS_PULSE_PERIOD:     read_data = {16'd0, pulse_period};
            ADDRESS_WINDOW_DELAY:     read_data = {21'd0, window_delay};
            ADDRESS_OFFSET:           read_data = {4'd0, offset_q, 4'd0, offset_i};
            ADDRESS_FILTER:           read_data = {shift_gain, 12'd0, alpha_shift};
            ADDRESS_ERRORS:           read_data = {clipped_windows_q, dropped_reads_q, rejected_q, bad_packets_q};
            ADDRESS_BIST_RESULT:      read_data = {18'd0, bist_result};
            ADDRESS_SWEEP:            read_data = {10'd0, pulse_index, sweep_count};
            ADDRESS_CORR_CYCLES:      read_data = {8'd0, correlator_cycles};
            ADDRESS_ESTIMATE_LATENCY: read_data = {8'd0, estimate_latency};
            ADDRESS_WINDOW_SAMPLE:    read_data = {8'd0, window_sample};
            ADDRESS_CLIP_COUNT:       read_data = {2'd0, first_clipped_q, 2'd0, clipped_samples_q};
            default:                  read_data = 32'd0;
        endcase
    end

endmodule
