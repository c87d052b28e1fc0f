// Host link receiver that pairs nibbles into bytes and marks packet boundaries.
module packet_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        host_rx_valid,
    input  logic [3:0]  host_rx_data,
    output logic        fifo_write,
    output logic [10:0] fifo_data    // start, end, odd nibble, byte
);

    // PIN CAPTURE
    // Valid resets high, so a packet already under way at the release is ignored until valid has been seen low.
    logic       valid_q;
    logic       valid_previous_q;
    logic [3:0] data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b1;
            valid_previous_q <= 1'b1;
            data_q <= 4'd0;
        end else begin
            valid_q <= host_rx_valid;
            valid_previous_q <= valid_q;
            data_q <= host_rx_data;
        end
    end

    // PACKET BOUNDARIES
    logic receiving_q;
    logic packet_start;
    logic packet_end;
    logic packet_nibble;

    assign packet_start = valid_q && !valid_previous_q;
    assign packet_end = !valid_q && receiving_q;
    assign packet_nibble = valid_q && receiving_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving_q <= 1'b0;
        end else begin
            receiving_q <= packet_start || packet_nibble;
        end
    end

    // NIBBLE PAIRING
    // A completed byte is held until the next one completes or valid falls, so the last byte carries the end flag.
    logic       high_nibble_q;   // next nibble completes a byte
    logic [3:0] low_nibble_q;
    logic [7:0] held_byte_q;
    logic       held_q;          // a byte of this packet is held
    logic       first_q;         // nothing of this packet written yet

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_nibble_q <= 1'b0;
            low_nibble_q <= 4'd0;
            held_byte_q <= 8'd0;
            held_q <= 1'b0;
            first_q <= 1'b0;
        end else if (packet_start) begin
            high_nibble_q <= 1'b1;
            low_nibble_q <= data_q;
            held_q <= 1'b0;
            first_q <= 1'b1;
        end else if (packet_nibble) begin
            high_nibble_q <= !high_nibble_q;
            if (high_nibble_q) begin
                held_byte_q <= {data_q, low_nibble_q};
                held_q <= 1'b1;
                first_q <= first_q && !held_q;
            end else begin
                low_nibble_q <= data_q;
            end
        end
    end

    // FIFO WRITE
    assign fifo_write = packet_end || (packet_nibble && high_nibble_q && held_q);
    assign fifo_data = {first_q, packet_end, packet_end && high_nibble_q, held_byte_q};

endmodule
