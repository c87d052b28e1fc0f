// Latch-based clock gate; the test enable opens it during scan.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic gate;

    assign gate = enable | test_enable;

    sg13g2_lgcp_1 u_cell (
        .CLK  (clk),
        .GATE (gate),
        .GCLK (gated_clk)
    );

endmodule
