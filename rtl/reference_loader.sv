// Reference loader that writes one bin's 32 points as four words, one per reference macro.
module reference_loader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             load_start,
    input  logic [9:0]       reference_bin,
    input  logic [31:0][7:0] reference_points,   // point n in entry 31 - n
    output logic             ref_load_valid,
    output logic [1:0]       ref_load_macro,
    output logic [9:0]       ref_load_address,
    output logic [63:0]      ref_load_data,
    output logic             busy
);

    // WORD SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_load_valid <= 1'b0;
            ref_load_macro <= 2'd0;
        end else if (load_start) begin
            ref_load_valid <= 1'b1;
            ref_load_macro <= 2'd0;
        end else if (ref_load_valid) begin
            ref_load_valid <= ref_load_macro != 2'd3;
            ref_load_macro <= ref_load_macro + 2'd1;
        end
    end

    assign busy = ref_load_valid;

    // WORD DATA
    // Macro j takes points 8j to 8j+7, point 8j+i in byte i.
    logic [3:0][63:0] words;

    for (genvar macro = 0; macro < 4; macro++) begin : gen_word
        for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_byte
            assign words[macro][8*byte_index +: 8] = reference_points[31 - 8*macro - byte_index];
        end
    end

    assign ref_load_address = reference_bin;
    assign ref_load_data = words[ref_load_macro];

endmodule
