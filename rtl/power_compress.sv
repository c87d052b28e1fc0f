// Bin power compressed to an 8-bit code of leading-one position and three bits below it.
module power_compress (
    input  logic [29:0] power,
    output logic [7:0]  code
);

    logic [4:0]  exponent;
    logic [2:0]  mantissa;

    // LEADING ONE
    always_comb begin
        exponent = '0;
        for (int position = 1; position < 30; position++) begin
            if (power[position]) begin
                exponent = 5'(position);
            end
        end
    end

    // MANTISSA
    // Three zeros below the word fill the mantissa when the leading one sits below bit 3.
    assign mantissa = 3'({power, 3'b000} >> exponent);

    assign code = {exponent, mantissa};

endmodule
