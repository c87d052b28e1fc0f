// Asynchronous FIFO with Gray-coded pointers and flop storage.
module async_fifo #(
    parameter int WIDTH        = 24,
    parameter int ADDRESS_BITS = 3
) (
    input  logic                    wr_clk,
    input  logic                    wr_rst_n,
    input  logic                    wr_en,
    input  logic [WIDTH-1:0]        wr_data,
    output logic                    wr_full,
    input  logic                    rd_clk,
    input  logic                    rd_rst_n,
    input  logic                    rd_en,
    output logic [WIDTH-1:0]        rd_data,
    output logic                    rd_empty,
    output logic [ADDRESS_BITS:0]   rd_count
);

    localparam int DEPTH = 2 ** ADDRESS_BITS;

    // A full FIFO has the write pointer one lap ahead, so the two top Gray bits differ and the rest match.
    localparam logic [ADDRESS_BITS:0] FULL_MASK = (ADDRESS_BITS + 1)'(3 << (ADDRESS_BITS - 1));

    logic [WIDTH-1:0]      storage_q [DEPTH];
    logic [ADDRESS_BITS:0] wr_pointer_q;
    logic [ADDRESS_BITS:0] wr_pointer_gray_q;
    logic [ADDRESS_BITS:0] wr_pointer_next;
    logic [ADDRESS_BITS:0] rd_pointer_q;
    logic [ADDRESS_BITS:0] rd_pointer_gray_q;
    logic [ADDRESS_BITS:0] rd_pointer_next;
    logic [ADDRESS_BITS:0] rd_pointer_gray_sync;   // in the write domain
    logic [ADDRESS_BITS:0] wr_pointer_gray_sync;   // in the read domain
    logic [ADDRESS_BITS:0] wr_pointer_sync;
    logic                  push;
    logic                  pop;

    // POINTER SYNCHRONIZERS
    for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_pointer_sync
        sync_2ff u_rd_pointer_sync (
            .clk      (wr_clk),
            .rst_n    (wr_rst_n),
            .data_in  (rd_pointer_gray_q[bit_index]),
            .data_out (rd_pointer_gray_sync[bit_index])
        );

        sync_2ff u_wr_pointer_sync (
            .clk      (rd_clk),
            .rst_n    (rd_rst_n),
            .data_in  (wr_pointer_gray_q[bit_index]),
            .data_out (wr_pointer_gray_sync[bit_index])
        );
    end

    // WRITE SIDE
    assign wr_full = wr_pointer_gray_q == (rd_pointer_gray_sync ^ FULL_MASK);

    assign push = wr_en && !wr_full;

    assign wr_pointer_next = wr_pointer_q + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_pointer_q      <= '0;
            wr_pointer_gray_q <= '0;
        end else if (push) begin
            wr_pointer_q      <= wr_pointer_next;
            wr_pointer_gray_q <= wr_pointer_next ^ (wr_pointer_next >> 1);
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                storage_q[entry] <= '0;
            end
        end else if (push) begin
            storage_q[wr_pointer_q[ADDRESS_BITS-1:0]] <= wr_data;
        end
    end

    // READ SIDE
    assign rd_empty = rd_pointer_gray_q == wr_pointer_gray_sync;

    assign pop = rd_en && !rd_empty;

    assign rd_pointer_next = rd_pointer_q + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_pointer_q      <= '0;
            rd_pointer_gray_q <= '0;
        end else if (pop) begin
            rd_pointer_q      <= rd_pointer_next;
            rd_pointer_gray_q <= rd_pointer_next ^ (rd_pointer_next >> 1);
        end
    end

    assign rd_data = storage_q[rd_pointer_q[ADDRESS_BITS-1:0]];

    // FILL SEEN BY THE READER
    always_comb begin
        for (int bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin
            wr_pointer_sync[bit_index] = ^(wr_pointer_gray_sync >> bit_index);
        end
    end

    assign rd_count = wr_pointer_sync - rd_pointer_q;

endmodule
