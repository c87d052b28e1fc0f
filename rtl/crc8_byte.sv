// CRC-8 of one byte, polynomial 0x07, most significant bit first.
module crc8_byte (
    input  logic [7:0] crc_in,
    input  logic [7:0] data,
    output logic [7:0] crc_out
);

    localparam logic [7:0] POLYNOMIAL = 8'h07;

    function automatic logic [7:0] next_crc(input logic [7:0] crc, input logic [7:0] value);
        logic [7:0] result;
        result = crc;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            if (result[7] ^ value[bit_index]) begin
                result = {result[6:0], 1'b0} ^ POLYNOMIAL;
            end else begin
                result = {result[6:0], 1'b0};
            end
        end
        return result;
    endfunction

    assign crc_out = next_crc(crc_in, data);

endmodule
