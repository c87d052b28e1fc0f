// Register models for the zero-delay reference, with their state in a variable that the testbench can load.
`timescale 1ns/10ps

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
    output Q;
    input CLK, D, RESET_B;
    reg state;

    assign Q = state;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            state <= 1'b0;
        else
            state <= D;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
    output Q;
    input CLK, D, RESET_B;
    reg state;

    assign Q = state;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            state <= 1'b0;
        else
            state <= D;
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
    output Q, Q_N;
    input CLK, D, RESET_B;
    reg state;

    assign Q = state;
    assign Q_N = ~state;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            state <= 1'b0;
        else
            state <= D;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
    output Q, Q_N;
    input CLK, D, RESET_B;
    reg state;

    assign Q = state;
    assign Q_N = ~state;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            state <= 1'b0;
        else
            state <= D;
endmodule
