// Two-port 512x32 SRAM, written on port A and read on port B, with its read data register and BIST collar.
module sram_dp_512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic [8:0]  a_address,
    input  logic [31:0] a_write_data,
    input  logic        b_men,
    input  logic        b_ren,
    input  logic [8:0]  b_address,
    output logic [31:0] b_read_data,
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
    logic bist_enable_q;           // drives A_BIST_EN and B_BIST_EN
    logic bist_enable_changing;
    logic guard_q;                 // cycle after a BIST_EN change
    logic macro_blocked;
    logic bist_in_range;
    logic macro_a_men;
    logic macro_b_men;
    logic macro_bist_en;
    logic macro_bist_men;

    assign bist_enable_changing = bist_enable != bist_enable_q;

    always_ff @(posedge clk) begin
        bist_enable_q <= bist_enable;
        guard_q <= bist_enable_changing;
    end

    // BIST addresses from 512 up are skipped, so the collar tests the 512 words once.
    assign bist_in_range = !bist_address[9];

    // Test mode holds every enable low so that scan never reaches the macro.
    assign macro_blocked = bist_enable_changing || guard_q || test_mode;
    assign macro_a_men = a_men && !macro_blocked;
    assign macro_b_men = b_men && !macro_blocked;
    assign macro_bist_men = bist_men && bist_in_range && !macro_blocked;
    assign macro_bist_en = bist_enable_q && !test_mode;

    // MACRO
    logic [31:0] macro_read_data;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        /* verilator lint_off PINCONNECTEMPTY */
        .A_DOUT      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_address[8:0]),
        .A_BIST_DIN  ({32{bist_pattern}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (macro_b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_address),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_read_data),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (macro_bist_en),
        .B_BIST_MEN  (macro_bist_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_address[8:0]),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

    // READ DATA REGISTER
    always_ff @(posedge clk) begin
        b_read_data <= macro_read_data;
    end

    // BIST COMPARE
    // The compare flag and the expected bit are delayed two cycles, to the cycle in which b_read_data holds the word.
    logic [1:0] compare_delay;
    logic [1:0] pattern_delay;
    logic       mismatch;

    assign mismatch = b_read_data != {32{pattern_delay[1]}};

    always_ff @(posedge clk) begin
        compare_delay <= {compare_delay[0], bist_compare && bist_in_range};
        pattern_delay <= {pattern_delay[0], bist_pattern};

        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_delay[1] && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
