// March C- sequencer that drives every macro through its BIST collar.
module memory_bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [13:0] fail,
    output logic        bist_enable,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [9:0]  bist_address,
    output logic        bist_pattern,
    output logic        bist_compare,
    output logic        bist_clear,
    output logic        busy,
    output logic        done,
    output logic        pass,
    output logic [13:0] result
);

    typedef enum logic [1:0] {
        IDLE,
        ENTER,
        RUN,
        LEAVE
    } state_t;

    state_t     state;
    logic [1:0] guard_count;
    logic [2:0] element;          // March element, 0 to 5
    logic [9:0] step;             // address index in the element's direction
    logic       second;           // second operation at this address
    logic       bist_enable_q;
    logic       two_operations;
    logic       address_done;
    logic       last_operation;
    logic       descending;

    // MARCH ELEMENTS
    // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
    assign two_operations = element != 3'd0 && element != 3'd5;
    assign address_done = !two_operations || second;
    assign last_operation = element == 3'd5 && step == 10'd1023;
    assign descending = element == 3'd3 || element == 3'd4;

    // SEQUENCE
    // ENTER and LEAVE give the collars a quiet cycle on each side of the A_BIST_EN change. LEAVE also waits for the last compare to reach the fail bits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            guard_count <= 2'd0;
            element <= 3'd0;
            step <= 10'd0;
            second <= 1'b0;
            bist_enable_q <= 1'b0;
            done <= 1'b0;
            result <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ENTER;
                        bist_enable_q <= 1'b1;
                        done <= 1'b0;
                        result <= '0;
                    end
                end
                ENTER: begin
                    guard_count <= guard_count + 2'd1;
                    if (guard_count == 2'd1) begin
                        state <= RUN;
                        guard_count <= 2'd0;
                    end
                end
                RUN: begin
                    second <= two_operations && !second;
                    if (last_operation) begin
                        state <= LEAVE;
                        bist_enable_q <= 1'b0;
                        element <= 3'd0;
                        step <= 10'd0;
                    end else if (address_done) begin
                        {element, step} <= {element, step} + 13'd1;
                    end
                end
                LEAVE: begin
                    guard_count <= guard_count + 2'd1;
                    if (guard_count == 2'd2) begin
                        state <= IDLE;
                        guard_count <= 2'd0;
                        done <= 1'b1;
                        result <= fail;
                    end
                end
            endcase
        end
    end

    // COLLAR CONTROLS
    assign bist_clear = state == ENTER && guard_count == 2'd0;
    assign bist_men = state == RUN;
    assign bist_wen = element == 3'd0 || second;
    assign bist_ren = !bist_wen;
    assign bist_pattern = bist_wen ? element[0] : !element[0];
    assign bist_compare = bist_men && bist_ren;
    assign bist_address = descending ? ~step : step;

    sg13g2_buf_1 u_bist_enable_buffer (
        .A (bist_enable_q),
        .X (bist_enable)
    );

    // STATUS
    assign busy = state != IDLE;
    assign pass = done && result == '0;

endmodule
