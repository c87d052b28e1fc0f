// ADC front end: pin capture, sample FIFO, bin sums, CORDIC phase and bin power.
module adc_front_end (
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic [23:0] adc_data,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_fifo_n,
    input  logic [11:0] offset_i,
    input  logic [11:0] offset_q,
    input  logic        window_start,
    input  logic        pulse_is_scan,
    input  logic [4:0]  pulse_step,
    output logic        bin_valid,
    output logic [9:0]  bin_index,
    output logic [15:0] bin_phase,
    output logic [7:0]  bin_power,
    output logic        bin_is_scan,
    output logic [4:0]  bin_step,
    output logic        fifo_overflow,
    output logic        fifo_underflow,
    output logic [23:0] window_sample,
    output logic        window_done,
    output logic [13:0] window_clipped_samples,
    output logic [13:0] window_first_clipped,
    output logic        busy
);

    // The reader sees a write about two cycles late, so two entries seen means four stored.
    // Waiting for four seen would fill all eight entries as the writer sees them.
    localparam int START_COUNT = 2;

    localparam logic [3:0] LAST_POSITION = 4'd9;
    localparam logic [9:0] LAST_BIN = 10'd1023;
    localparam logic [11:0] CODE_LOW = 12'h800;
    localparam logic [11:0] CODE_HIGH = 12'h7FF;
    localparam logic [13:0] NO_CLIP = 14'h3FFF;

    function automatic logic [11:0] saturate_12(input logic [12:0] value);
        if (value[12] != value[11]) begin
            saturate_12 = {value[12], {11{!value[12]}}};
        end else begin
            saturate_12 = value[11:0];
        end
    endfunction

    // ADC CAPTURE
    logic [23:0] capture_q;
    logic        push_enable_q;
    logic        overflow_q;
    logic        fifo_full;

    // The capture registers take the pins with nothing in front, to keep the ADC hold window.
    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            capture_q <= '0;
        end else begin
            capture_q <= adc_data;
        end
    end

    // The first push waits one cycle so the reset value of the capture registers never enters.
    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            push_enable_q <= 1'b0;
            overflow_q    <= 1'b0;
        end else begin
            push_enable_q <= 1'b1;
            if (fifo_full) begin
                overflow_q <= 1'b1;
            end
        end
    end

    // SAMPLE FIFO
    logic [23:0] fifo_data;
    logic        fifo_empty;
    logic [3:0]  fifo_count;
    logic        reading_q;
    logic        underflow_q;
    logic        sample_taken;

    async_fifo #(
        .WIDTH        (24),
        .ADDRESS_BITS (3)
    ) u_fifo (
        .wr_clk   (clk_adc),
        .wr_rst_n (rst_adc_n),
        .wr_en    (push_enable_q),
        .wr_data  (capture_q),
        .wr_full  (fifo_full),
        .rd_clk   (clk),
        .rd_rst_n (rst_fifo_n),
        .rd_en    (reading_q),
        .rd_data  (fifo_data),
        .rd_empty (fifo_empty),
        .rd_count (fifo_count)
    );

    sync_2ff u_overflow_sync (
        .clk      (clk),
        .rst_n    (rst_fifo_n),
        .data_in  (overflow_q),
        .data_out (fifo_overflow)
    );

    always_ff @(posedge clk or negedge rst_fifo_n) begin
        if (!rst_fifo_n) begin
            reading_q   <= 1'b0;
            underflow_q <= 1'b0;
        end else begin
            if (fifo_count >= 4'(START_COUNT)) begin
                reading_q <= 1'b1;
            end
            if (reading_q && fifo_empty) begin
                underflow_q <= 1'b1;
            end
        end
    end

    assign fifo_underflow = underflow_q;

    assign sample_taken = reading_q && !fifo_empty;

    // WINDOW START AND RAW SAMPLE
    logic        window_pending_q;
    logic        window_request;
    logic        raw_valid_q;
    logic        raw_first_q;
    logic [23:0] raw_q;
    logic        window_scan_q;
    logic [4:0]  window_step_q;

    assign window_request = window_start || window_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pending_q <= 1'b0;
            raw_valid_q      <= 1'b0;
            raw_first_q      <= 1'b0;
            raw_q            <= '0;
        end else begin
            window_pending_q <= window_request && !sample_taken;
            raw_valid_q      <= sample_taken;
            raw_first_q      <= window_request && sample_taken;
            raw_q            <= fifo_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_scan_q <= 1'b0;
            window_step_q <= '0;
        end else if (window_start) begin
            window_scan_q <= pulse_is_scan;
            window_step_q <= pulse_step;
        end
    end

    // OFFSET REMOVAL
    logic        sample_valid_q;
    logic        sample_first_q;
    logic [11:0] sample_i_q;
    logic [11:0] sample_q_q;
    logic [23:0] window_sample_q;
    logic        clip_sample_q;
    logic [12:0] difference_i;
    logic [12:0] difference_q;
    logic        raw_clipped;

    assign difference_i = {raw_q[11], raw_q[11:0]} - {offset_i[11], offset_i};

    assign difference_q = {raw_q[23], raw_q[23:12]} - {offset_q[11], offset_q};

    assign raw_clipped = raw_q[11:0] == CODE_LOW || raw_q[11:0] == CODE_HIGH || raw_q[23:12] == CODE_LOW || raw_q[23:12] == CODE_HIGH;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid_q <= 1'b0;
            sample_first_q <= 1'b0;
            sample_i_q     <= '0;
            sample_q_q     <= '0;
            clip_sample_q  <= 1'b0;
        end else begin
            sample_valid_q <= raw_valid_q;
            sample_first_q <= raw_first_q;
            sample_i_q     <= saturate_12(difference_i);
            sample_q_q     <= saturate_12(difference_q);
            clip_sample_q  <= raw_clipped;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_sample_q <= '0;
        end else if (raw_first_q) begin
            window_sample_q <= raw_q;
        end
    end

    assign window_sample = window_sample_q;

    // BIN SUMS
    logic        window_open_q;
    logic [3:0]  position_q;      // position in its bin of the last sample added
    logic [9:0]  bin_q;
    logic [15:0] sum_i_q;
    logic [15:0] sum_q_q;
    logic        sum_scan_q;
    logic [4:0]  sum_step_q;
    logic        bin_done_q;
    logic        final_bin_q;
    logic        in_window;
    logic        bin_restart;
    logic        bin_closing;
    logic        window_closing;
    logic        last_strobe;

    assign in_window = sample_valid_q && (sample_first_q || window_open_q);

    assign bin_restart = sample_first_q || position_q == LAST_POSITION;

    assign bin_closing = in_window && !sample_first_q && position_q == LAST_POSITION - 4'd1;

    assign window_closing = bin_closing && bin_q == LAST_BIN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open_q <= 1'b0;
            position_q    <= '0;
            bin_q         <= '0;
            sum_i_q       <= '0;
            sum_q_q       <= '0;
        end else if (in_window) begin
            window_open_q <= !window_closing;
            position_q    <= bin_restart ? 4'd0 : position_q + 4'd1;
            sum_i_q       <= (bin_restart ? 16'd0 : sum_i_q) + 16'(signed'(sample_i_q));
            sum_q_q       <= (bin_restart ? 16'd0 : sum_q_q) + 16'(signed'(sample_q_q));
            if (sample_first_q) begin
                bin_q <= '0;
            end else if (bin_restart) begin
                bin_q <= bin_q + 10'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_scan_q <= 1'b0;
            sum_step_q <= '0;
        end else if (sample_first_q) begin
            sum_scan_q <= window_scan_q;
            sum_step_q <= window_step_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_done_q  <= 1'b0;
            final_bin_q <= 1'b0;
        end else begin
            bin_done_q <= bin_closing;
            if (window_closing) begin
                final_bin_q <= 1'b1;
            end else if (last_strobe) begin
                final_bin_q <= 1'b0;
            end
        end
    end

    // CLIP COUNT
    // The running values cover the window up to the last sample added. The register file loads
    // them in the cycle after the window's last sample, straight from these registers, so no
    // adder lies on the path across the core.
    logic [13:0] clip_index_q;    // index in the window of the next sample
    logic [13:0] clip_running_q;
    logic [13:0] clip_first_q;
    logic        clip_done_q;
    logic [13:0] sample_index;
    logic [13:0] clipped_samples;
    logic [13:0] first_clipped;

    assign sample_index = sample_first_q ? 14'd0 : clip_index_q;

    assign clipped_samples = (sample_first_q ? 14'd0 : clip_running_q) + 14'(clip_sample_q);

    assign first_clipped = (sample_first_q || clip_first_q == NO_CLIP) && clip_sample_q ? sample_index : (sample_first_q ? NO_CLIP : clip_first_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_index_q   <= '0;
            clip_running_q <= '0;
            clip_first_q   <= NO_CLIP;
        end else if (in_window) begin
            clip_index_q   <= sample_index + 14'd1;
            clip_running_q <= clipped_samples;
            clip_first_q   <= first_clipped;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_done_q <= 1'b0;
        end else begin
            clip_done_q <= window_closing;
        end
    end

    assign window_done = clip_done_q;
    assign window_clipped_samples = clip_running_q;
    assign window_first_clipped = clip_first_q;

    // BIN POWER
    // Magnitudes are squared in 7-bit and 8-bit halves, so no stage holds more than an 8x8 product.
    logic [15:0] square_hold_q;
    logic [15:0] magnitude_source;
    logic [14:0] magnitude_q;
    logic [6:0]  magnitude_high;
    logic [7:0]  magnitude_low;
    logic [13:0] high_square_q;
    logic [14:0] cross_q;
    logic [15:0] low_square_q;
    logic [28:0] square_q;
    logic [4:0]  power_step_q;
    logic [29:0] power_q;
    logic [7:0]  power_code;

    assign magnitude_source = bin_done_q ? sum_i_q : square_hold_q;

    assign magnitude_high = magnitude_q[14:8];

    assign magnitude_low = magnitude_q[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_hold_q <= '0;
            magnitude_q   <= '0;
            high_square_q <= '0;
            cross_q       <= '0;
            low_square_q  <= '0;
            square_q      <= '0;
            power_step_q  <= '0;
        end else begin
            if (bin_done_q) begin
                square_hold_q <= sum_q_q;
            end
            magnitude_q   <= 15'(magnitude_source[15] ? -magnitude_source : magnitude_source);
            high_square_q <= 14'(magnitude_high) * 14'(magnitude_high);
            cross_q       <= 15'(magnitude_high) * 15'(magnitude_low);
            low_square_q  <= 16'(magnitude_low) * 16'(magnitude_low);
            square_q      <= 29'({high_square_q, low_square_q} + {cross_q, 9'd0});
            power_step_q  <= {power_step_q[3:0], bin_done_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_q <= '0;
        end else if (power_step_q[2] || power_step_q[3]) begin
            power_q <= (power_step_q[3] ? power_q : 30'd0) + 30'(square_q);
        end
    end

    power_compress u_power_compress (
        .power (power_q),
        .code  (power_code)
    );

    // CORDIC ENGINES
    // An engine is busy for 17 cycles, longer than a bin, so bins alternate between two engines.
    logic        engine_select_q;
    logic [1:0]  engine_done;
    logic [15:0] engine_phase [2];
    logic [9:0]  slot_index_q [2];
    logic        slot_scan_q [2];
    logic [4:0]  slot_step_q [2];
    logic [7:0]  slot_power_q [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_select_q <= 1'b0;
        end else if (bin_done_q) begin
            engine_select_q <= !engine_select_q;
        end
    end

    for (genvar engine = 0; engine < 2; engine++) begin : g_engine
        logic engine_start;

        assign engine_start = bin_done_q && engine_select_q == 1'(engine);

        cordic_vectoring u_cordic (
            .clk   (clk),
            .rst_n (rst_n),
            .start (engine_start),
            .sum_i (sum_i_q),
            .sum_q (sum_q_q),
            .done  (engine_done[engine]),
            .phase (engine_phase[engine])
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_index_q[engine] <= '0;
                slot_scan_q[engine]  <= 1'b0;
                slot_step_q[engine]  <= '0;
            end else if (engine_start) begin
                slot_index_q[engine] <= bin_q;
                slot_scan_q[engine]  <= sum_scan_q;
                slot_step_q[engine]  <= sum_step_q;
            end
        end

        // The power code is ready five cycles after the start, when the select has already moved on.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_power_q[engine] <= '0;
            end else if (power_step_q[4] && engine_select_q != 1'(engine)) begin
                slot_power_q[engine] <= power_code;
            end
        end
    end

    // BIN OUTPUT
    logic        bin_valid_q;
    logic [9:0]  bin_index_q;
    logic [15:0] bin_phase_q;
    logic [7:0]  bin_power_q;
    logic        bin_scan_q;
    logic [4:0]  bin_step_q;
    logic        output_engine;

    assign output_engine = engine_done[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid_q <= 1'b0;
        end else begin
            bin_valid_q <= |engine_done;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_index_q <= '0;
            bin_phase_q <= '0;
            bin_power_q <= '0;
            bin_scan_q  <= 1'b0;
            bin_step_q  <= '0;
        end else if (|engine_done) begin
            bin_index_q <= slot_index_q[output_engine];
            bin_phase_q <= engine_phase[output_engine];
            bin_power_q <= slot_power_q[output_engine];
            bin_scan_q  <= slot_scan_q[output_engine];
            bin_step_q  <= slot_step_q[output_engine];
        end
    end

    assign last_strobe = bin_valid_q && bin_index_q == LAST_BIN;

    assign bin_valid   = bin_valid_q;
    assign bin_index   = bin_index_q;
    assign bin_phase   = bin_phase_q;
    assign bin_power   = bin_power_q;
    assign bin_is_scan = bin_scan_q;
    assign bin_step    = bin_step_q;

    // WINDOW ACTIVITY
    assign busy = window_request || raw_first_q || sample_first_q || window_open_q || final_bin_q;

endmodule
