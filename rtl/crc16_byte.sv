// CRC-16 of one byte, polynomial 0x1021, most significant bit first.
module crc16_byte (
    input  logic [15:0] crc_in,
    input  logic [7:0]  data,
    output logic [15:0] crc_out
);

    localparam logic [15:0] POLYNOMIAL = 16'h1021;

    function automatic logic [15:0] next_crc(input logic [15:0] crc, input logic [7:0] value);
        logic [15:0] result;
        result = crc;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            if (result[15] ^ value[bit_index]) begin
                result = {result[14:0], 1'b0} ^ POLYNOMIAL;
            end else begin
                result = {result[14:0], 1'b0};
            end
        end
        return result;
    endfunction

    assign crc_out = next_crc(crc_in, data);

endmodule
