// Single-port 1024x64 SRAM with its read data register and BIST collar.
module sram_sp_1024x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] bit_mask,
    output logic [63:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_address,
    input  logic        bist_pattern,
    input  logic        bist_compare,
    input  logic        bist_clear,
    output logic        bist_fail
);

    // The wrapper has no reset pin, so its registers are flushed by the clock edges during the chip reset (at least 16 cycles).

    // BIST ENABLE AND MACRO ENABLE GUARD
    logic bist_enable_q;           // drives A_BIST_EN
    logic bist_enable_changing;
    logic guard_q;                 // cycle after an A_BIST_EN change
    logic macro_blocked;
    logic macro_men;
    logic macro_bist_en;
    logic macro_bist_men;

    assign bist_enable_changing = bist_enable != bist_enable_q;

    always_ff @(posedge clk) begin
        bist_enable_q <= bist_enable;
        guard_q <= bist_enable_changing;
    end

    // Test mode holds every enable low so that scan never reaches the macro.
    assign macro_blocked = bist_enable_changing || guard_q || test_mode;
    assign macro_men = men && !macro_blocked;
    assign macro_bist_men = bist_men && !macro_blocked;
    assign macro_bist_en = bist_enable_q && !test_mode;

    // MACRO
    logic [63:0] macro_read_data;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({64{bist_pattern}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // READ DATA REGISTER
    always_ff @(posedge clk) begin
        read_data <= macro_read_data;
    end

    // BIST COMPARE
    // The compare flag and the expected bit are delayed two cycles, to the cycle in which read_data holds the word.
    logic [1:0] compare_delay;
    logic [1:0] pattern_delay;
    logic       mismatch;

    assign mismatch = read_data != {64{pattern_delay[1]}};

    always_ff @(posedge clk) begin
        compare_delay <= {compare_delay[0], bist_compare};
        pattern_delay <= {pattern_delay[0], bist_pattern};

        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_delay[1] && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
