// Writes scan-pulse power bytes into the sweep banks and arbitrates the correlator's reads.
module spectrum_writer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bin_valid,
    input  logic [9:0]       bin_index,
    input  logic [7:0]       bin_power,
    input  logic             bin_is_scan,
    input  logic [4:0]       bin_step,
    input  logic             window_start,
    input  logic             sweep_bank,
    input  logic             read_request,
    input  logic [2:0]       read_macro,
    input  logic [9:0]       read_address,
    output logic             read_grant,
    output logic [7:0]       macro_men,
    output logic [7:0]       macro_wen,
    output logic [7:0]       macro_ren,
    output logic [7:0][9:0]  macro_address,
    output logic [63:0]      macro_write_data,
    output logic [63:0]      macro_bit_mask,
    output logic             last_pulse_bin_written,
    output logic [9:0]       last_pulse_bin_index,
    output logic             last_pulse_bank
);

    // WINDOW BANK
    // The bank is taken with window_start and passed on at the window's bin 0, because the last bins
    // of a long window arrive after the next trigger, when sweep_bank can name the next sweep's bank.
    logic window_bank_q;
    logic bin_bank_q;
    logic bin_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_bank_q <= 1'b0;
        end else if (window_start) begin
            window_bank_q <= sweep_bank;
        end
    end

    assign bin_bank = (bin_index == 10'd0) ? window_bank_q : bin_bank_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_bank_q <= 1'b0;
        end else if (bin_valid && bin_index == 10'd0) begin
            bin_bank_q <= window_bank_q;
        end
    end

    // WRITE REQUEST
    logic       write_valid_q;
    logic [2:0] write_macro_q;   // bank in bit 2, macro in the bank below
    logic [2:0] write_byte_q;
    logic [9:0] write_address_q;
    logic [7:0] write_power_q;
    logic       write_last_q;    // scan pulse 31

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            write_macro_q <= 3'd0;
            write_byte_q <= 3'd0;
            write_address_q <= 10'd0;
            write_power_q <= 8'd0;
            write_last_q <= 1'b0;
        end else begin
            write_valid_q <= bin_valid && bin_is_scan;
            if (bin_valid && bin_is_scan) begin
                write_macro_q <= {bin_bank, bin_step[4:3]};
                write_byte_q <= bin_step[2:0];
                write_address_q <= bin_index;
                write_power_q <= bin_power;
                write_last_q <= (bin_step == 5'd31);
            end
        end
    end

    // ARBITRATION
    // A write always wins; the correlator repeats a refused read in the next cycle.
    logic write_blocks_read;

    assign write_blocks_read = write_valid_q && (write_macro_q == read_macro);
    assign read_grant = read_request && !write_blocks_read;

    // MACRO PORTS
    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            macro_men[macro] = 1'b0;
            macro_wen[macro] = 1'b0;
            macro_ren[macro] = 1'b0;
            macro_address[macro] = read_address;
            if (write_valid_q && (write_macro_q == 3'(macro))) begin
                macro_men[macro] = 1'b1;
                macro_wen[macro] = 1'b1;
                macro_address[macro] = write_address_q;
            end else if (read_grant && (read_macro == 3'(macro))) begin
                macro_men[macro] = 1'b1;
                macro_ren[macro] = 1'b1;
            end
        end
    end

    assign macro_write_data = {8{write_power_q}};
    assign macro_bit_mask = 64'hFF << {write_byte_q, 3'b000};

    // LAST SCAN PULSE PROGRESS
    assign last_pulse_bin_written = write_valid_q && write_last_q;
    assign last_pulse_bin_index = write_address_q;
    assign last_pulse_bank = write_macro_q[2];

endmodule
