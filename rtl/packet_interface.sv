// Host packet interface with its receiver, byte FIFO, decoder, registers, reference loader and reply path.
module packet_interface (
    input  logic        clk_rx,
    input  logic        rst_rx_n,
    input  logic        host_rx_valid,
    input  logic [3:0]  host_rx_data,
    input  logic        clk,
    input  logic        rst_core_n,
    input  logic        rst_datapath_n,
    input  logic        rst_fifo_n,
    input  logic        datapath_stop,    // reset_core pulse, on a core_clk register
    output logic        host_tx_clk,
    output logic        host_tx_valid,
    output logic [7:0]  host_tx_data,
    input  logic        phase_window_start,
    input  logic        result_written,
    input  logic [9:0]  result_bin,
    output logic        frame_men,
    output logic        frame_ren,
    output logic [8:0]  frame_address,
    input  logic [31:0] frame_read_data,
    input  logic        datapath_idle,
    output logic        frame_busy,       // a frame is going out or waits to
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
    input  logic        laser_phase,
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
    output logic        bist_start,
    output logic        ref_load_valid,
    output logic [1:0]  ref_load_macro,
    output logic [9:0]  ref_load_address,
    output logic [63:0] ref_load_data,
    output logic [3:0]  status
);

    // RECEIVER
    logic        fifo_write;
    logic [10:0] fifo_write_data;

    packet_receiver u_receiver (
        .clk           (clk_rx),
        .rst_n         (rst_rx_n),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .fifo_write    (fifo_write),
        .fifo_data     (fifo_write_data)
    );

    // BYTE FIFO
    // The decoder empties it at one entry per cycle, so the full flag and fill are left unused.
    logic        fifo_read;
    logic [10:0] fifo_read_data;
    logic        fifo_empty;
    logic        unused_fifo_full;
    logic [4:0]  unused_fifo_count;

    async_fifo #(
        .WIDTH        (11),
        .ADDRESS_BITS (4)
    ) u_byte_fifo (
        .wr_clk   (clk_rx),
        .wr_rst_n (rst_rx_n),
        .wr_en    (fifo_write),
        .wr_data  (fifo_write_data),
        .wr_full  (unused_fifo_full),
        .rd_clk   (clk),
        .rd_rst_n (rst_fifo_n),
        .rd_en    (fifo_read),
        .rd_data  (fifo_read_data),
        .rd_empty (fifo_empty),
        .rd_count (unused_fifo_count)
    );

    // DECODER
    logic             idle;
    logic             read_pending;
    logic             error_pending;
    logic             register_write;
    logic [7:0]       write_address;
    logic [31:0]      write_data;
    logic [7:0]       read_address;
    logic [31:0]      read_data;
    logic             read_accept;
    logic             error_accept;
    logic             error_is_bist;
    logic             bad_packet;
    logic             rejected;
    logic             dropped_read;
    logic             load_start;
    logic [9:0]       reference_bin;
    logic [31:0][7:0] reference_points;

    packet_decoder u_decoder (
        .clk              (clk),
        .rst_n            (rst_datapath_n),
        .fifo_empty       (fifo_empty),
        .fifo_data        (fifo_read_data),
        .fifo_read        (fifo_read),
        .idle             (idle),
        .read_pending     (read_pending),
        .error_pending    (error_pending),
        .register_write   (register_write),
        .write_address    (write_address),
        .write_data       (write_data),
        .read_address     (read_address),
        .read_accept      (read_accept),
        .error_accept     (error_accept),
        .error_is_bist    (error_is_bist),
        .bad_packet       (bad_packet),
        .rejected         (rejected),
        .dropped_read     (dropped_read),
        .load_start       (load_start),
        .bist_start       (bist_start),
        .reference_bin    (reference_bin),
        .reference_points (reference_points)
    );

    // REFERENCE LOADER
    logic loader_busy;

    reference_loader u_loader (
        .clk              (clk),
        .rst_n            (rst_datapath_n),
        .load_start       (load_start),
        .reference_bin    (reference_bin),
        .reference_points (reference_points),
        .ref_load_valid   (ref_load_valid),
        .ref_load_macro   (ref_load_macro),
        .ref_load_address (ref_load_address),
        .ref_load_data    (ref_load_data),
        .busy             (loader_busy)
    );

    // REGISTERS
    // BIST counts as work, so a reference load cannot meet a running BIST.
    logic framer_busy;
    logic chip_idle;
    logic status_running;
    logic status_error;

    assign chip_idle = datapath_idle && !framer_busy && !loader_busy && !bist_busy;
    assign frame_busy = framer_busy;

    register_file u_registers (
        .clk                (clk),
        .rst_n              (rst_core_n),
        .register_write     (register_write),
        .write_address      (write_address),
        .write_data         (write_data),
        .read_address       (read_address),
        .read_data          (read_data),
        .bad_packet         (bad_packet),
        .rejected           (rejected),
        .dropped_read       (dropped_read),
        .chip_idle          (chip_idle),
        .running            (running),
        .adc_reset_busy     (adc_reset_busy),
        .rx_reset_busy      (rx_reset_busy),
        .core_reset_busy    (core_reset_busy),
        .bist_busy          (bist_busy),
        .bist_done          (bist_done),
        .bist_pass          (bist_pass),
        .bist_result        (bist_result),
        .fifo_overflow      (fifo_overflow),
        .fifo_underflow     (fifo_underflow),
        .sweep_count        (sweep_count),
        .pulse_index        (pulse_index),
        .correlator_cycles  (correlator_cycles),
        .estimate_latency   (estimate_latency),
        .window_sample      (window_sample),
        .window_done            (window_done),
        .window_clipped_samples (window_clipped_samples),
        .window_first_clipped   (window_first_clipped),
        .run                (run),
        .pulse_period       (pulse_period),
        .window_delay       (window_delay),
        .offset_i           (offset_i),
        .offset_q           (offset_q),
        .alpha_shift        (alpha_shift),
        .shift_gain         (shift_gain),
        .reset_adc_request  (reset_adc_request),
        .reset_rx_request   (reset_rx_request),
        .reset_core_request (reset_core_request),
        .idle               (idle),
        .status_running     (status_running),
        .status_error       (status_error)
    );

    assign status = {laser_phase, idle, status_error, status_running};

    // RESULT FRAMER
    logic       transmit_valid;
    logic [7:0] transmit_byte;

    result_framer u_framer (
        .clk             (clk),
        .rst_n           (rst_datapath_n),
        .window_opened   (phase_window_start),
        .result_written  (result_written),
        .result_bin      (result_bin),
        .frame_men       (frame_men),
        .frame_ren       (frame_ren),
        .frame_address   (frame_address),
        .frame_read_data (frame_read_data),
        .read_accept     (read_accept),
        .read_address    (read_address),
        .read_data       (read_data),
        .error_accept    (error_accept),
        .error_is_bist   (error_is_bist),
        .read_pending    (read_pending),
        .error_pending   (error_pending),
        .busy            (framer_busy),
        .transmit_valid  (transmit_valid),
        .transmit_byte   (transmit_byte)
    );

    // HOST OUTPUT
    // These nine registers and the forwarding gate share one clock leaf and drive the pads directly.
    // They stay on the chip reset, so that reset_core stops a burst on a clock edge through
    // datapath_stop rather than clearing the pads in mid-cycle.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            host_tx_valid <= 1'b0;
            host_tx_data <= 8'd0;
        end else if (datapath_stop) begin
            host_tx_valid <= 1'b0;
            host_tx_data <= 8'd0;
        end else begin
            host_tx_valid <= transmit_valid;
            host_tx_data <= transmit_byte;
        end
    end

    logic transmit_clock_enable_q;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            transmit_clock_enable_q <= 1'b0;
        end else begin
            transmit_clock_enable_q <= 1'b1;
        end
    end

    clock_gate u_tx_clock_gate (
        .clk         (clk),
        .enable      (transmit_clock_enable_q),
        .test_enable (1'b0),
        .gated_clk   (host_tx_clk)
    );

endmodule
