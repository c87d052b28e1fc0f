// Vectoring CORDIC engine taking one micro-rotation per cycle over sixteen steps.
module cordic_vectoring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [15:0] sum_i,
    input  logic [15:0] sum_q,
    output logic        done,
    output logic [15:0] phase
);

    logic signed [17:0] x_q;
    logic signed [17:0] y_q;
    logic        [15:0] z_q;
    logic        [3:0]  step_q;
    logic               active_q;
    logic               done_q;
    logic               left_half;
    logic signed [17:0] start_x;
    logic signed [17:0] start_y;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic               rotate_clockwise;
    logic        [15:0] angle;

    // START VECTOR
    // Vectors in the left half are turned by pi first, so the rotations only see -pi/2 to pi/2.
    assign left_half = sum_i[15];

    assign start_x = left_half ? -18'(signed'(sum_i)) : 18'(signed'(sum_i));

    assign start_y = left_half ? -18'(signed'(sum_q)) : 18'(signed'(sum_q));

    // MICRO-ROTATION
    // Each update is one adder, subtracting by inverted operand and carry-in.
    assign x_shifted = x_q >>> step_q;

    assign y_shifted = y_q >>> step_q;

    assign rotate_clockwise = !y_q[17];

    // atan(2^-i) scaled to 32,768 per pi
    always_comb begin
        case (step_q)
            4'd0:  angle = 16'd8192;
            4'd1:  angle = 16'd4836;
            4'd2:  angle = 16'd2555;
            4'd3:  angle = 16'd1297;
            4'd4:  angle = 16'd651;
            4'd5:  angle = 16'd326;
            4'd6:  angle = 16'd163;
            4'd7:  angle = 16'd81;
            4'd8:  angle = 16'd41;
            4'd9:  angle = 16'd20;
            4'd10: angle = 16'd10;
            4'd11: angle = 16'd5;
            4'd12: angle = 16'd3;
            4'd13: angle = 16'd1;
            4'd14: angle = 16'd1;
            4'd15: angle = 16'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_q      <= '0;
            y_q      <= '0;
            z_q      <= '0;
            step_q   <= '0;
            active_q <= 1'b0;
        end else if (start) begin
            x_q      <= start_x;
            y_q      <= start_y;
            z_q      <= {left_half, 15'd0};
            step_q   <= '0;
            active_q <= 1'b1;
        end else if (active_q) begin
            x_q      <= x_q + (rotate_clockwise ? y_shifted : ~y_shifted) + 18'(!rotate_clockwise);
            y_q      <= y_q + (rotate_clockwise ? ~x_shifted : x_shifted) + 18'(rotate_clockwise);
            z_q      <= z_q + (rotate_clockwise ? angle : ~angle) + 16'(!rotate_clockwise);
            step_q   <= step_q + 1'b1;
            active_q <= step_q != 4'd15;
        end
    end

    // RESULT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q <= 1'b0;
        end else begin
            done_q <= active_q && step_q == 4'd15;
        end
    end

    assign done = done_q;

    assign phase = z_q;

endmodule
