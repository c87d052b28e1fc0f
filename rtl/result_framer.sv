// Reply path that paces result frames from the output buffer and sends register and error responses between them.
module result_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        window_opened,    // a phase pulse's capture window opens
    input  logic        result_written,
    input  logic [9:0]  result_bin,
    output logic        frame_men,
    output logic        frame_ren,
    output logic [8:0]  frame_address,
    input  logic [31:0] frame_read_data,
    input  logic        read_accept,
    input  logic [7:0]  read_address,
    input  logic [31:0] read_data,
    input  logic        error_accept,
    input  logic        error_is_bist,
    output logic        read_pending,
    output logic        error_pending,
    output logic        busy,
    output logic        transmit_valid,
    output logic [7:0]  transmit_byte
);

    localparam logic [10:0] LAST_SLOT = 11'd1025;       // trailer
    localparam logic [3:0]  READ_CYCLE = 4'd13;
    localparam logic [3:0]  CAPTURE_CYCLE = 4'd15;      // outbuf data arrive in the second cycle after the read
    localparam logic [3:0]  READ_RESPONSE_LAST = 4'd8;
    localparam logic [3:0]  ERROR_RESPONSE_LAST = 4'd5;
    localparam logic [9:0]  WAIT_LIMIT = 10'd1023;
    localparam logic [12:0] LAG_LIMIT = 13'd4096;

    // WAITING RESPONSES
    logic [7:0]  response_address_q;
    logic [31:0] response_data_q;
    logic        error_is_bist_q;
    logic        response_active_q;
    logic        response_is_read_q;
    logic        response_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            response_address_q <= 8'd0;
            response_data_q <= 32'd0;
        end else if (read_accept) begin
            read_pending <= 1'b1;
            response_address_q <= read_address;
            response_data_q <= read_data;
        end else if (response_end && response_is_read_q) begin
            read_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_pending <= 1'b0;
            error_is_bist_q <= 1'b0;
        end else if (error_accept) begin
            error_pending <= 1'b1;
            error_is_bist_q <= error_is_bist;
        end else if (response_end && !response_is_read_q) begin
            error_pending <= 1'b0;
        end
    end

    // WRITTEN RESULTS
    // Fusion writes a pulse's results in bin order, so the last bin written gives the count. The count stops
    // when the frame's pulse is closed, so results that fusion writes after that are sent as 0.
    logic [10:0] written_q;   // results of the latest phase window
    logic        pulse_closed_q;
    logic        pulse_closing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_q <= 11'd0;
        end else if (window_opened) begin
            written_q <= 11'd0;
        end else if (result_written && !pulse_closed_q && !pulse_closing) begin
            written_q <= {1'b0, result_bin} + 11'd1;
        end
    end

    // BURST SCHEDULE
    // A frame that is asked for during a response waits for its end, and a response waits for the frame's trailer.
    // A frame and a response that could begin in one cycle go in that order.
    logic        frame_active_q;
    logic        frame_waiting_q;
    logic        frame_due_q;      // the latest phase window's frame has not begun
    logic [12:0] lag_q;
    logic        lag_spent;
    logic [3:0]  cycle_q;   // cycle in the slot, or byte of a response
    logic [10:0] slot_q;
    logic [15:0] frame_number_q;
    logic        frame_request;
    logic        sending;
    logic        frame_begin;
    logic        response_begin;
    logic        frame_end;
    logic        result_wait;

    assign frame_request = frame_due_q && ((result_written && result_bin == 10'd0) || lag_spent);
    assign sending = frame_active_q || response_active_q;
    assign frame_begin = (frame_request || frame_waiting_q) && !sending;
    assign response_begin = (read_pending || error_pending) && !sending;
    assign frame_end = frame_active_q && slot_q == LAST_SLOT && cycle_q == 4'd1;
    assign response_end = response_active_q && cycle_q == (response_is_read_q ? READ_RESPONSE_LAST : ERROR_RESPONSE_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active_q <= 1'b0;
            frame_waiting_q <= 1'b0;
            response_active_q <= 1'b0;
            response_is_read_q <= 1'b0;
            cycle_q <= 4'd0;
            slot_q <= 11'd0;
            frame_number_q <= 16'd0;
        end else begin
            frame_waiting_q <= (frame_request || frame_waiting_q) && sending;
            if (frame_begin) begin
                frame_active_q <= 1'b1;
                cycle_q <= 4'd0;
                slot_q <= 11'd0;
            end else if (response_begin) begin
                response_active_q <= 1'b1;
                response_is_read_q <= read_pending;
                cycle_q <= 4'd0;
            end else if (sending && !result_wait) begin
                cycle_q <= cycle_q + 4'd1;
                if (cycle_q == 4'd15) begin
                    slot_q <= slot_q + 11'd1;
                end
                if (frame_end) begin
                    frame_active_q <= 1'b0;
                    frame_number_q <= frame_number_q + 16'd1;
                end
                if (response_end) begin
                    response_active_q <= 1'b0;
                end
            end
        end
    end

    assign busy = frame_active_q || frame_waiting_q;

    // FRAME LAG
    // Cycles since the phase window opened in which the frame was due but not started, or waited for a result.
    // At LAG_LIMIT the frame starts if it has not, and its pulse is closed. The frame then ends at most about
    // 20,510 cycles after its window opened, before the next phase window can open (22,529 cycles at least),
    // so the next pulse never writes a word that the frame has still to send.
    assign lag_spent = lag_q == LAG_LIMIT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_due_q <= 1'b0;
            lag_q <= 13'd0;
        end else if (window_opened) begin
            frame_due_q <= 1'b1;
            lag_q <= 13'd0;
        end else begin
            if (frame_begin) begin
                frame_due_q <= 1'b0;
            end
            if (!lag_spent && (frame_due_q || result_wait)) begin
                lag_q <= lag_q + 13'd1;
            end
        end
    end

    // PULSE STATE
    // The frame's pulse is closed after WAIT_LIMIT cycles without the result that the frame waits for, or once
    // the frame's lag is spent. A window that is still open writes its next result within about 60 cycles, even
    // with reset_adc written back to back, so only an abandoned window reaches WAIT_LIMIT.
    logic [9:0]  wait_count_q;

    assign pulse_closing = !pulse_closed_q && ((result_wait && wait_count_q == WAIT_LIMIT) || (frame_active_q && lag_spent));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_closed_q <= 1'b0;
            wait_count_q <= 10'd0;
        end else begin
            wait_count_q <= result_wait ? wait_count_q + 10'd1 : 10'd0;
            if (window_opened) begin
                pulse_closed_q <= 1'b0;
            end else if (pulse_closing) begin
                pulse_closed_q <= 1'b1;
            end
        end
    end

    // RESULT READ
    // Result r is read in slot r once fusion has written it, and sent in slot r+1. A result that was never
    // written goes out as 0. Fusion keeps less than 400 results ahead of the frame, so a word is never
    // written while its result waits to be read.
    logic        read_slot;
    logic [10:0] result_index;
    logic        result_present;
    logic        read_taken_q;
    logic [31:0] result_word_q;

    assign read_slot = frame_active_q && cycle_q == READ_CYCLE && !slot_q[10];
    assign result_index = {1'b0, slot_q[9:0]};
    assign result_present = written_q > result_index;
    assign result_wait = read_slot && !result_present && !pulse_closed_q;

    assign frame_men = read_slot && result_present;
    assign frame_ren = frame_men;
    assign frame_address = slot_q[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_taken_q <= 1'b0;
        end else if (read_slot && !result_wait) begin
            read_taken_q <= frame_men;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_word_q <= 32'd0;
        end else if (frame_active_q && cycle_q == CAPTURE_CYCLE) begin
            result_word_q <= read_taken_q ? frame_read_data : 32'd0;
        end
    end

    // BYTE SELECT
    logic [15:0] crc_q;
    logic [15:0] crc_next;
    logic        crc_byte;   // the byte sent is the CRC, not covered by it

    always_comb begin
        transmit_valid = 1'b0;
        transmit_byte = 8'h00;
        crc_byte = 1'b0;
        if (frame_active_q && cycle_q[3:2] == 2'd0) begin
            transmit_valid = 1'b1;
            if (slot_q == 11'd0) begin
                case (cycle_q[1:0])
                    2'd0: transmit_byte = 8'hA5;
                    2'd1: transmit_byte = 8'h01;
                    2'd2: transmit_byte = frame_number_q[15:8];
                    2'd3: transmit_byte = frame_number_q[7:0];
                endcase
            end else if (slot_q == LAST_SLOT) begin
                crc_byte = 1'b1;
                transmit_byte = cycle_q[0] ? crc_q[7:0] : crc_q[15:8];
            end else begin
                case (cycle_q[1:0])
                    2'd0: transmit_byte = result_word_q[31:24];
                    2'd1: transmit_byte = result_word_q[23:16];
                    2'd2: transmit_byte = result_word_q[15:8];
                    2'd3: transmit_byte = result_word_q[7:0];
                endcase
            end
        end else if (response_active_q && response_is_read_q) begin
            transmit_valid = 1'b1;
            case (cycle_q)
                4'd0: transmit_byte = 8'hA5;
                4'd1: transmit_byte = 8'h02;
                4'd2: transmit_byte = response_address_q;
                4'd3: transmit_byte = response_data_q[31:24];
                4'd4: transmit_byte = response_data_q[23:16];
                4'd5: transmit_byte = response_data_q[15:8];
                4'd6: transmit_byte = response_data_q[7:0];
                4'd7: begin
                    crc_byte = 1'b1;
                    transmit_byte = crc_q[15:8];
                end
                default: begin
                    crc_byte = 1'b1;
                    transmit_byte = crc_q[7:0];
                end
            endcase
        end else if (response_active_q) begin
            transmit_valid = 1'b1;
            case (cycle_q)
                4'd0: transmit_byte = 8'hA5;
                4'd1: transmit_byte = 8'h03;
                4'd2: transmit_byte = error_is_bist_q ? 8'h04 : 8'h03;
                4'd3: transmit_byte = 8'h01;
                4'd4: begin
                    crc_byte = 1'b1;
                    transmit_byte = crc_q[15:8];
                end
                default: begin
                    crc_byte = 1'b1;
                    transmit_byte = crc_q[7:0];
                end
            endcase
        end
    end

    // BURST CRC
    crc16_byte u_crc (
        .crc_in  (crc_q),
        .data    (transmit_byte),
        .crc_out (crc_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q <= 16'hFFFF;
        end else if (!sending) begin
            crc_q <= 16'hFFFF;
        end else if (transmit_valid && !crc_byte) begin
            crc_q <= crc_next;
        end
    end

endmodule
