// Per-bin phase unwrap, spatial difference and complementary filter on the state memory.
module fusion (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bin_valid,
    input  logic [9:0]  bin_index,
    input  logic [15:0] bin_phase,
    input  logic        bin_is_scan,
    input  logic        first_phase_pulse,
    input  logic [3:0]  alpha_shift,
    input  logic [15:0] shift_gain,
    input  logic        shift_valid,
    input  logic [9:0]  shift_bin,
    input  logic [15:0] shift_value,
    output logic        shift_accept,
    input  logic        last_pulse_bin_written,
    input  logic [9:0]  last_pulse_bin_index,
    input  logic        last_estimate_written,
    output logic        state_men,
    output logic        state_wen,
    output logic        state_ren,
    output logic [9:0]  state_address,
    output logic [63:0] state_write_data,
    output logic [63:0] state_bit_mask,
    input  logic [63:0] state_read_data,
    output logic        result_men,
    output logic        result_wen,
    output logic [8:0]  result_address,
    output logic [31:0] result_write_data,
    output logic        result_written,
    output logic [9:0]  result_bin,
    output logic [23:0] estimate_latency,
    output logic        busy
);

    localparam logic signed [33:0] MAXIMUM = 34'sh0_7FFF_FFFF;
    localparam logic signed [33:0] MINIMUM = -34'sh0_8000_0000;

    // READ ISSUE
    // The read goes out in the cycle after bin_valid, as the spectrum writer's write does,
    // so the estimate latency counts whole pulse periods.
    logic        read_valid_q;
    logic [9:0]  read_bin_q;
    logic [15:0] read_phase_q;
    logic        read_initialize_q;
    logic        pulse_initialize_q;
    logic        bin_initialize;

    // The initializing pulse is taken at bin 0, because the last bins of a long window can
    // arrive after first_phase_pulse has fallen.
    assign bin_initialize = (bin_index == 10'd0) ? first_phase_pulse : pulse_initialize_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_bin_q <= 10'd0;
            read_phase_q <= 16'd0;
            read_initialize_q <= 1'b0;
            pulse_initialize_q <= 1'b0;
        end else begin
            read_valid_q <= bin_valid && !bin_is_scan;
            if (bin_valid && !bin_is_scan) begin
                read_bin_q <= bin_index;
                read_phase_q <= bin_phase;
                read_initialize_q <= bin_initialize;
                pulse_initialize_q <= bin_initialize;
            end
        end
    end

    // READ WAIT
    logic        wait_valid_q;
    logic [9:0]  wait_bin_q;
    logic [15:0] wait_phase_q;
    logic        wait_initialize_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid_q <= 1'b0;
            wait_bin_q <= 10'd0;
            wait_phase_q <= 16'd0;
            wait_initialize_q <= 1'b0;
        end else begin
            wait_valid_q <= read_valid_q;
            wait_bin_q <= read_bin_q;
            wait_phase_q <= read_phase_q;
            wait_initialize_q <= read_initialize_q;
        end
    end

    // READ DATA
    // The wrapper registers the macro output, so the word is there two cycles after the read.
    logic        ready_valid_q;
    logic [9:0]  ready_bin_q;
    logic [15:0] ready_phase_q;
    logic        ready_initialize_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_valid_q <= 1'b0;
            ready_bin_q <= 10'd0;
            ready_phase_q <= 16'd0;
            ready_initialize_q <= 1'b0;
        end else begin
            ready_valid_q <= wait_valid_q;
            ready_bin_q <= wait_bin_q;
            ready_phase_q <= wait_phase_q;
            ready_initialize_q <= wait_initialize_q;
        end
    end

    // INCREMENT AND SPATIAL DIFFERENCE
    // Both differences wrap at 16 bits, which keeps them within plus or minus pi.
    logic        [15:0] increment;
    logic        [15:0] previous_increment_q;
    logic        [15:0] neighbour_increment;
    logic signed [31:0] product;

    assign increment = ready_phase_q - state_read_data[15:0];
    assign neighbour_increment = (ready_bin_q == 10'd0) ? 16'd0 : previous_increment_q;
    assign product = $signed(state_read_data[63:48]) * $signed(shift_gain);

    logic               difference_valid_q;
    logic        [9:0]  difference_bin_q;
    logic        [15:0] difference_phase_q;
    logic               difference_initialize_q;
    logic signed [15:0] difference_q;
    logic signed [31:0] filter_state_q;
    logic signed [31:0] product_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_increment_q <= 16'd0;
            difference_valid_q <= 1'b0;
            difference_bin_q <= 10'd0;
            difference_phase_q <= 16'd0;
            difference_initialize_q <= 1'b0;
            difference_q <= 16'sd0;
            filter_state_q <= 32'sd0;
            product_q <= 32'sd0;
        end else begin
            difference_valid_q <= ready_valid_q;
            if (ready_valid_q) begin
                previous_increment_q <= increment;
                difference_bin_q <= ready_bin_q;
                difference_phase_q <= ready_phase_q;
                difference_initialize_q <= ready_initialize_q;
                difference_q <= $signed(increment - neighbour_increment);
                filter_state_q <= $signed(state_read_data[47:16]);
                product_q <= product;
            end
        end
    end

    // INTEGRATION AND SCALED SHIFT
    logic signed [33:0] integrated;

    assign integrated = 34'(filter_state_q) + (34'(difference_q) <<< 8);

    logic               integrate_valid_q;
    logic        [9:0]  integrate_bin_q;
    logic        [15:0] integrate_phase_q;
    logic               integrate_initialize_q;
    logic signed [31:0] integrated_q;
    logic signed [31:0] scaled_shift_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrate_valid_q <= 1'b0;
            integrate_bin_q <= 10'd0;
            integrate_phase_q <= 16'd0;
            integrate_initialize_q <= 1'b0;
            integrated_q <= 32'sd0;
            scaled_shift_q <= 32'sd0;
        end else begin
            integrate_valid_q <= difference_valid_q;
            if (difference_valid_q) begin
                integrate_bin_q <= difference_bin_q;
                integrate_phase_q <= difference_phase_q;
                integrate_initialize_q <= difference_initialize_q;
                if (integrated > MAXIMUM) begin
                    integrated_q <= 32'sh7FFF_FFFF;
                end else if (integrated < MINIMUM) begin
                    integrated_q <= -32'sh8000_0000;
                end else begin
                    integrated_q <= integrated[31:0];
                end
                scaled_shift_q <= product_q >>> 8;
            end
        end
    end

    // FILTER WEIGHTS
    logic               weight_valid_q;
    logic        [9:0]  weight_bin_q;
    logic        [15:0] weight_phase_q;
    logic               weight_initialize_q;
    logic signed [31:0] weight_integrated_q;
    logic signed [31:0] weight_leak_q;
    logic signed [31:0] weight_shift_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_valid_q <= 1'b0;
            weight_bin_q <= 10'd0;
            weight_phase_q <= 16'd0;
            weight_initialize_q <= 1'b0;
            weight_integrated_q <= 32'sd0;
            weight_leak_q <= 32'sd0;
            weight_shift_q <= 32'sd0;
        end else begin
            weight_valid_q <= integrate_valid_q;
            if (integrate_valid_q) begin
                weight_bin_q <= integrate_bin_q;
                weight_phase_q <= integrate_phase_q;
                weight_initialize_q <= integrate_initialize_q;
                weight_integrated_q <= integrated_q;
                weight_leak_q <= integrated_q >>> alpha_shift;
                weight_shift_q <= scaled_shift_q >>> alpha_shift;
            end
        end
    end

    // FILTER SUM
    logic signed [33:0] filtered;

    assign filtered = 34'(weight_integrated_q) - 34'(weight_leak_q) + 34'(weight_shift_q);

    logic               update_valid_q;
    logic        [9:0]  update_bin_q;
    logic        [15:0] update_phase_q;
    logic signed [31:0] update_result_q;
    logic               update_initialize_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid_q <= 1'b0;
            update_bin_q <= 10'd0;
            update_phase_q <= 16'd0;
            update_result_q <= 32'sd0;
            update_initialize_q <= 1'b0;
        end else begin
            update_valid_q <= weight_valid_q;
            if (weight_valid_q) begin
                update_bin_q <= weight_bin_q;
                update_phase_q <= weight_phase_q;
                update_initialize_q <= weight_initialize_q;
                if (weight_initialize_q) begin
                    update_result_q <= 32'sd0;
                end else if (filtered > MAXIMUM) begin
                    update_result_q <= 32'sh7FFF_FFFF;
                end else if (filtered < MINIMUM) begin
                    update_result_q <= -32'sh8000_0000;
                end else begin
                    update_result_q <= filtered[31:0];
                end
            end
        end
    end

    // STATE PORT
    // Fusion owns the port in its read and write cycles; a shift estimate waits for a free cycle.
    logic port_taken;

    assign port_taken = read_valid_q || update_valid_q;
    assign shift_accept = shift_valid && !port_taken;

    always_comb begin
        state_men = 1'b0;
        state_wen = 1'b0;
        state_ren = 1'b0;
        state_address = shift_bin;
        state_write_data = {shift_value, 48'd0};
        state_bit_mask = {16'hFFFF, 48'd0};
        if (read_valid_q) begin
            state_men = 1'b1;
            state_ren = 1'b1;
            state_address = read_bin_q;
        end else if (update_valid_q) begin
            state_men = 1'b1;
            state_wen = 1'b1;
            state_address = update_bin_q;
            state_write_data = {16'd0, update_result_q, update_phase_q};
            state_bit_mask = {{16{update_initialize_q}}, 48'hFFFF_FFFF_FFFF};
        end else if (shift_valid) begin
            state_men = 1'b1;
            state_wen = 1'b1;
        end
    end

    // RESULT OUTPUT
    assign result_men = update_valid_q;
    assign result_wen = update_valid_q;
    assign result_address = update_bin_q[8:0];
    assign result_write_data = update_result_q;
    assign result_written = update_valid_q;
    assign result_bin = update_bin_q;

    // ESTIMATE LATENCY
    // Counts from the last scan pulse's write of bin 1023 to the first read of that bin's
    // state after the correlator has delivered the sweep's last estimate.
    logic        latency_counting_q;
    logic        estimate_arrived_q;
    logic [23:0] latency_count_q;
    logic        latency_stop;

    assign latency_stop = latency_counting_q && estimate_arrived_q && read_valid_q && (read_bin_q == 10'd1023);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_counting_q <= 1'b0;
            estimate_arrived_q <= 1'b0;
            latency_count_q <= 24'd0;
            estimate_latency <= 24'd0;
        end else begin
            if (last_pulse_bin_written && (last_pulse_bin_index == 10'd1023)) begin
                latency_counting_q <= 1'b1;
                estimate_arrived_q <= 1'b0;
                latency_count_q <= 24'd1;
            end else if (latency_stop) begin
                latency_counting_q <= 1'b0;
                estimate_latency <= latency_count_q;
            end else if (latency_counting_q) begin
                if (latency_count_q != 24'hFF_FFFF) begin
                    latency_count_q <= latency_count_q + 24'd1;
                end
                if (last_estimate_written) begin
                    estimate_arrived_q <= 1'b1;
                end
            end
        end
    end

    assign busy = read_valid_q || wait_valid_q || ready_valid_q || difference_valid_q || integrate_valid_q || weight_valid_q || update_valid_q || shift_valid;

    // READ-MODIFY-WRITE BOUND
    // The state update must finish within 10 cycles of its read, registered read included.
    logic [3:0] update_age_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_age_q <= 4'd0;
        end else if (read_valid_q) begin
            update_age_q <= 4'd1;
        end else if (update_age_q != 4'd0) begin
            update_age_q <= update_age_q + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && update_valid_q) begin
            update_within_ten_cycles: assert ((update_age_q != 4'd0) && (update_age_q <= 4'd10));
        end
    end

endmodule
