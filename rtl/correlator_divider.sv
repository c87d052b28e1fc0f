// Correlator interpolation: parabolic fraction by restoring division, and the shift estimate.
module correlator_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [9:0]         start_bin,
    input  logic [3:0]         peak_lag,
    input  logic signed [27:0] left,
    input  logic signed [27:0] centre,
    input  logic signed [27:0] right,
    output logic               estimate_valid,
    output logic [9:0]         estimate_bin,
    output logic [15:0]        estimate_value,
    output logic               busy
);

    // f = trunc(128 (a - c) / (a - 2b + c)), taken as a quotient of magnitudes with the sign applied after.
    typedef enum logic [1:0] {
        IDLE,
        MAGNITUDE,
        DIVIDE,
        RESULT
    } state_t;

    state_t             state;
    logic [9:0]         bin;
    logic [3:0]         lag;
    logic signed [29:0] numerator;
    logic signed [29:0] denominator;
    logic [29:0]        remainder;
    logic [29:0]        divisor;
    logic               negative;
    logic               flat;
    logic [7:0]         quotient;
    logic               next_bit;
    logic [2:0]         count;
    logic [30:0]        shifted;
    logic [30:0]        difference;
    logic [15:0]        fraction;

    // Long division of 128 N by D: the remainder starts at N / 2 and takes N's low bit, then zeros.
    assign shifted = {remainder, next_bit};
    assign difference = shifted - {1'b0, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bin <= '0;
            lag <= '0;
            numerator <= '0;
            denominator <= '0;
            remainder <= '0;
            divisor <= '0;
            negative <= 1'b0;
            flat <= 1'b0;
            quotient <= '0;
            next_bit <= 1'b0;
            count <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MAGNITUDE;
                        bin <= start_bin;
                        lag <= peak_lag;
                        numerator <= {{2{left[27]}}, left} - {{2{right[27]}}, right};
                        denominator <= {{2{left[27]}}, left} + {{2{right[27]}}, right} - {centre[27], centre, 1'b0};
                    end
                end
                MAGNITUDE: begin
                    state <= DIVIDE;
                    {remainder, next_bit} <= {1'b0, numerator[29] ? -numerator : numerator};
                    divisor <= denominator[29] ? -denominator : denominator;
                    negative <= numerator[29] ^ denominator[29];
                    flat <= denominator == '0 || lag == 4'd0 || lag == 4'd15;
                    count <= '0;
                end
                DIVIDE: begin
                    quotient <= {quotient[6:0], !difference[30]};
                    remainder <= difference[30] ? shifted[29:0] : difference[29:0];
                    next_bit <= 1'b0;
                    count <= count + 3'd1;
                    if (count == 3'd7) begin
                        state <= RESULT;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ESTIMATE
    always_comb begin
        fraction = {8'd0, quotient};
        if (flat) begin
            fraction = '0;
        end else if (negative) begin
            fraction = -{8'd0, quotient};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_valid <= 1'b0;
            estimate_bin <= '0;
            estimate_value <= '0;
        end else begin
            estimate_valid <= state == RESULT;
            if (state == RESULT) begin
                estimate_bin <= bin;
                estimate_value <= {4'd0, lag, 8'd0} - 16'd2048 + fraction;
            end
        end
    end

    assign busy = state != IDLE || estimate_valid;

endmodule
