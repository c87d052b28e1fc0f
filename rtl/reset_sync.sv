// Reset synchronizer with asynchronous assertion and a two-flop release.
module reset_sync (
    input  logic clk,
    input  logic rst_n,           // chip reset pin
    input  logic test_mode,
    input  logic reset_request,   // soft reset, held for the pulse
    output logic rst_out_n
);

    logic reset_n;
    logic released;

    // Soft requests are ignored in test mode, where their source registers are being shifted.
    assign reset_n = rst_n && (test_mode || !reset_request);

    sync_2ff u_sync (
        .clk      (clk),
        .rst_n    (reset_n),
        .data_in  (1'b1),
        .data_out (released)
    );

    // TEST MODE BYPASS
    assign rst_out_n = test_mode ? rst_n : released;

endmodule
