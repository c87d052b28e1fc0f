// Correlator peak stage: removes the spectrum mean from each lag sum and finds the largest.
module correlator_peak (
    input  logic                clk,                 // gated off while no bin is in this stage
    input  logic                rst_n,
    input  logic                load,                // the result bank is taken in this cycle
    input  logic [9:0]          load_bin,
    input  logic signed [12:0]  reference_base_sum,  // reference points 0 to 23
    input  logic [15:0][20:0]   lag_sum,
    input  logic [12:0]         spectrum_sum,
    input  logic [7:0][7:0]     reference_tail,      // points 24 to 31
    input  logic [6:0][7:0]     reference_head,      // points 0 to 6
    output logic                estimate_valid,
    output logic [9:0]          estimate_bin,
    output logic [15:0]         estimate_value,
    output logic                busy
);

    // LAG SELECTION
    // The bank holds for exactly one bin time at 32 lanes, so every field is read in the 16 cycles after
    // it is taken, and the spectrum sum is kept for the product stage.
    logic              select_valid;
    logic [3:0]        select_lag;
    logic [9:0]        select_bin;
    logic signed [7:0] tail_point;
    logic signed [7:0] head_point;

    assign tail_point = reference_tail[select_lag[2:0]];
    assign head_point = reference_head[select_lag[2:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_lag <= '0;
            select_bin <= '0;
        end else if (load) begin
            select_valid <= 1'b1;
            select_lag <= '0;
            select_bin <= load_bin;
        end else if (select_valid) begin
            select_valid <= select_lag != 4'd15;
            select_lag <= select_lag + 4'd1;
        end
    end

    // The overlapped reference sum starts at points 0 to 23 for lag 0, gains points 24 to 31 for lags
    // 1 to 8, and loses points 0 to 6 for lags 9 to 15.
    logic                     overlap_valid;
    logic [3:0]               overlap_lag;
    logic signed [20:0]       overlap_lag_sum;
    logic [12:0]              overlap_spectrum_sum;
    logic signed [12:0]       overlap_change;
    logic signed [12:0]       overlap_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overlap_valid <= 1'b0;
            overlap_lag <= '0;
            overlap_lag_sum <= '0;
            overlap_spectrum_sum <= '0;
            overlap_change <= '0;
            overlap_sum <= '0;
        end else begin
            overlap_valid <= select_valid;
            overlap_lag <= select_lag;
            if (select_valid) begin
                overlap_lag_sum <= lag_sum[select_lag];
                overlap_change <= select_lag[3] ? -{{5{head_point[7]}}, head_point} : {{5{tail_point[7]}}, tail_point};
                if (select_lag == 4'd0) begin
                    overlap_spectrum_sum <= spectrum_sum;
                    overlap_sum <= reference_base_sum;
                end else begin
                    overlap_sum <= overlap_sum + overlap_change;
                end
            end
        end
    end

    // MEAN CORRECTION
    // C'(l) = 32 C(l) - sum(S) x sum(R(l)), in two steps: the product, then the difference.
    logic                     product_valid;
    logic [3:0]               product_lag;
    logic signed [20:0]       product_sum;
    logic signed [25:0]       mean_product;
    logic signed [25:0]       mean_product_next;
    logic                     corrected_valid;
    logic [3:0]               corrected_lag;
    logic signed [27:0]       corrected;

    assign mean_product_next = $signed({1'b0, overlap_spectrum_sum}) * overlap_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_lag <= '0;
            product_sum <= '0;
            mean_product <= '0;
            corrected_valid <= 1'b0;
            corrected_lag <= '0;
            corrected <= '0;
        end else begin
            product_valid <= overlap_valid;
            product_lag <= overlap_lag;
            product_sum <= overlap_lag_sum;
            mean_product <= mean_product_next;
            corrected_valid <= product_valid;
            corrected_lag <= product_lag;
            corrected <= {{2{product_sum[20]}}, product_sum, 5'd0} - {{2{mean_product[25]}}, mean_product};
        end
    end

    // RUNNING MAXIMUM
    // Only a larger value moves the peak, so ties keep the smallest lag.
    logic               peak_found;
    logic [3:0]         peak_lag;
    logic [9:0]         peak_bin;
    logic signed [27:0] peak_value;
    logic signed [27:0] peak_left;
    logic signed [27:0] peak_right;
    logic signed [27:0] previous;
    logic               right_pending;
    logic               new_peak;

    assign new_peak = corrected_lag == 4'd0 || corrected > peak_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_found <= 1'b0;
            peak_lag <= '0;
            peak_bin <= '0;
            peak_value <= '0;
            peak_left <= '0;
            peak_right <= '0;
            previous <= '0;
            right_pending <= 1'b0;
        end else begin
            peak_found <= corrected_valid && corrected_lag == 4'd15;
            if (corrected_valid) begin
                previous <= corrected;
                if (corrected_lag == 4'd0) begin
                    peak_bin <= select_bin;
                end
                if (new_peak) begin
                    peak_lag <= corrected_lag;
                    peak_value <= corrected;
                    peak_left <= previous;
                    right_pending <= 1'b1;
                end else begin
                    right_pending <= 1'b0;
                    if (right_pending) begin
                        peak_right <= corrected;
                    end
                end
            end
        end
    end

    // INTERPOLATION
    logic divider_busy;

    correlator_divider u_divider (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (peak_found),
        .start_bin      (peak_bin),
        .peak_lag       (peak_lag),
        .left           (peak_left),
        .centre         (peak_value),
        .right          (peak_right),
        .estimate_valid (estimate_valid),
        .estimate_bin   (estimate_bin),
        .estimate_value (estimate_value),
        .busy           (divider_busy)
    );

    assign busy = select_valid || overlap_valid || product_valid || corrected_valid || peak_found || divider_busy;

endmodule
