// Packet decoder that checks each packet from the byte FIFO and executes its command.
module packet_decoder (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              fifo_empty,
    input  logic [10:0]       fifo_data,       // start, end, odd nibble, byte
    output logic              fifo_read,
    input  logic              idle,
    input  logic              read_pending,
    input  logic              error_pending,
    output logic              register_write,
    output logic [7:0]        write_address,
    output logic [31:0]       write_data,
    output logic [7:0]        read_address,
    output logic              read_accept,
    output logic              error_accept,
    output logic              error_is_bist,
    output logic              bad_packet,
    output logic              rejected,
    output logic              dropped_read,
    output logic              load_start,
    output logic              bist_start,
    output logic [9:0]        reference_bin,
    output logic [31:0][7:0]  reference_points   // point n in entry 31 - n
);

    localparam logic [7:0] CODE_WRITE = 8'h01;
    localparam logic [7:0] CODE_READ  = 8'h02;
    localparam logic [7:0] CODE_LOAD  = 8'h03;
    localparam logic [7:0] CODE_BIST  = 8'h04;

    // Bytes before the CRC, counting the code.
    localparam logic [5:0] LENGTH_WRITE = 6'd6;
    localparam logic [5:0] LENGTH_READ  = 6'd2;
    localparam logic [5:0] LENGTH_LOAD  = 6'd35;
    localparam logic [5:0] LENGTH_BIST  = 6'd1;

    // FIFO POP
    // The decoder takes one entry per cycle and never stalls. Good packets end at least nine cycles
    // apart here (four nibbles and a low cycle on the link), which covers the four-cycle reference
    // load and lets idle settle after a write.
    logic       entry_valid_q;
    logic [7:0] entry_byte_q;
    logic       entry_start_q;
    logic       entry_end_q;
    logic       entry_odd_q;
    logic       collecting_q;   // last entry taken was not an end
    logic       early_start;

    assign fifo_read = !fifo_empty;
    assign early_start = fifo_read && fifo_data[10] && collecting_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid_q <= 1'b0;
            entry_start_q <= 1'b0;
            entry_end_q <= 1'b0;
            entry_odd_q <= 1'b0;
            entry_byte_q <= 8'd0;
            collecting_q <= 1'b0;
        end else begin
            entry_valid_q <= fifo_read;
            if (fifo_read) begin
                entry_start_q <= fifo_data[10];
                entry_end_q <= fifo_data[9];
                entry_odd_q <= fifo_data[8];
                entry_byte_q <= fifo_data[7:0];
                collecting_q <= !fifo_data[9];
            end
        end
    end

    // COLLECTION
    // The code is kept apart and the bytes between it and the CRC shift through the payload register.
    logic [7:0]       code_q;
    logic [5:0]       length_q;    // bytes so far, saturating
    logic [7:0]       crc_q;
    logic [7:0]       crc_base;
    logic [7:0]       crc_next;
    logic [32:0][7:0] payload_q;   // byte k from the end in entry k
    logic [1:0]       bin_high_q;

    assign crc_base = entry_start_q ? 8'h00 : crc_q;

    crc8_byte u_crc (
        .crc_in  (crc_base),
        .data    (entry_byte_q),
        .crc_out (crc_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_q <= 8'd0;
            length_q <= 6'd0;
            crc_q <= 8'd0;
        end else if (entry_valid_q) begin
            crc_q <= crc_next;
            if (entry_start_q) begin
                code_q <= entry_byte_q;
                length_q <= 6'd1;
            end else if (length_q != 6'd63) begin
                length_q <= length_q + 6'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_q <= '0;
            bin_high_q <= 2'd0;
        end else if (entry_valid_q && !entry_start_q && !entry_end_q) begin
            payload_q <= {payload_q[31:0], entry_byte_q};
            bin_high_q <= payload_q[32][1:0];
        end
    end

    // PACKET CHECK
    logic evaluate;
    logic length_match;
    logic good;

    assign evaluate = entry_valid_q && entry_end_q;

    always_comb begin
        case (code_q)
            CODE_WRITE: length_match = length_q == LENGTH_WRITE;
            CODE_READ:  length_match = length_q == LENGTH_READ;
            CODE_LOAD:  length_match = length_q == LENGTH_LOAD;
            CODE_BIST:  length_match = length_q == LENGTH_BIST;
            default:    length_match = 1'b0;
        endcase
    end

    assign good = !entry_start_q && !entry_odd_q && length_match && crc_q == entry_byte_q;

    // COMMAND
    logic command_write_q;
    logic command_read_q;
    logic command_load_q;
    logic command_bist_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write_q <= 1'b0;
            command_read_q <= 1'b0;
            command_load_q <= 1'b0;
            command_bist_q <= 1'b0;
            bad_packet <= 1'b0;
        end else begin
            command_write_q <= evaluate && good && code_q == CODE_WRITE;
            command_read_q <= evaluate && good && code_q == CODE_READ;
            command_load_q <= evaluate && good && code_q == CODE_LOAD;
            command_bist_q <= evaluate && good && code_q == CODE_BIST;
            bad_packet <= early_start || (evaluate && !good);
        end
    end

    // EXECUTION
    assign register_write = command_write_q;
    assign write_address = payload_q[4];
    assign write_data = {payload_q[3], payload_q[2], payload_q[1], payload_q[0]};

    assign read_address = payload_q[0];
    assign read_accept = command_read_q && !read_pending;
    assign dropped_read = command_read_q && read_pending;

    assign rejected = (command_load_q || command_bist_q) && !idle;
    assign error_accept = rejected && !error_pending;
    assign error_is_bist = command_bist_q;

    assign load_start = command_load_q && idle;
    assign bist_start = command_bist_q && idle;

    assign reference_bin = {bin_high_q, payload_q[32]};
    assign reference_points = payload_q[31:0];

endmodule
