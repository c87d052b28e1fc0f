// Correlator lanes: point streams, reference window, lag products and sums, and the per-bin result bank.
module correlator_lanes #(
    parameter int LANES = 16,
    parameter int POINTS = LANES / 16,
    parameter int WINDOW = ((14 + 2 * POINTS) / POINTS) * POINTS,
    parameter int SPILL_LAGS = 0                       // lags clocked by spill_clk
) (
    input  logic                  clk,                 // gated off while no bin is in flight
    input  logic                  spill_clk,           // same enable as clk, from another scan group
    input  logic                  head_clk,            // enabled in the second step of a bin
    input  logic                  bank_clk,            // enabled two cycles after the last step
    input  logic                  rst_n,
    input  logic [7:0][63:0]      sweep_read_data,
    input  logic [3:0][63:0]      ref_read_data,
    input  logic [7:0]            sweep_select,        // one-hot macro, zero between bins
    input  logic [7:0][2:0]       sweep_chunk,         // per macro, zero while not selected
    input  logic [3:0]            reference_select,
    input  logic [3:0][2:0]       reference_chunk,
    input  logic                  reference_first,     // chunk selected now holds point 0
    input  logic                  reference_base,      // chunk selected now holds point 24
    input  logic [14+POINTS:0]    window_mask,         // window slots that the lanes read
    input  logic                  accumulate_first,    // products hold the bin's first points
    output logic [15:0][20:0]     lag_sum,
    output logic [12:0]           spectrum_sum,
    output logic [7:0][7:0]       reference_tail,      // points 24 to 31
    output logic [6:0][7:0]       reference_head,      // points 0 to 6
    output logic signed [12:0]    reference_base_sum   // points 0 to 23
);

    localparam int CHUNK = 8 * POINTS;

    // BYTE SELECT AT THE MACROS
    // Each macro's word is narrowed to one chunk and registered beside the macro, and the registered
    // chunks are merged in the next cycle, so that no data path crosses the die in one cycle.
    wire [8:0][CHUNK-1:0] sweep_merge;
    wire [4:0][CHUNK-1:0] reference_merge;
    logic [CHUNK-1:0]     sweep_chunk_data;
    logic [CHUNK-1:0]     reference_chunk_data;
    logic                 reference_chunk_first;
    logic                 reference_chunk_base;

    assign sweep_merge[0] = '0;
    assign reference_merge[0] = '0;

    for (genvar macro = 0; macro < 8; macro++) begin : gen_sweep_select
        logic [63:0]      word;
        logic [CHUNK-1:0] narrowed;

        assign word = sweep_read_data[macro];
        assign sweep_merge[macro + 1] = sweep_merge[macro] | narrowed;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                narrowed <= '0;
            end else begin
                narrowed <= word[sweep_chunk[macro] * CHUNK +: CHUNK] & {CHUNK{sweep_select[macro]}};
            end
        end
    end

    for (genvar macro = 0; macro < 4; macro++) begin : gen_reference_select
        logic [63:0]      word;
        logic [CHUNK-1:0] narrowed;

        assign word = ref_read_data[macro];
        assign reference_merge[macro + 1] = reference_merge[macro] | narrowed;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                narrowed <= '0;
            end else begin
                narrowed <= word[reference_chunk[macro] * CHUNK +: CHUNK] & {CHUNK{reference_select[macro]}};
            end
        end
    end

    assign sweep_chunk_data = sweep_merge[8];
    assign reference_chunk_data = reference_merge[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_chunk_first <= 1'b0;
            reference_chunk_base <= 1'b0;
        end else begin
            reference_chunk_first <= reference_first;
            reference_chunk_base <= reference_base;
        end
    end

    // STREAM REGISTERS
    logic [POINTS-1:0][7:0] spectrum_points;
    logic [POINTS-1:0][7:0] reference_points;
    logic                   reference_points_first;
    logic                   reference_points_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_points <= '0;
            reference_points <= '0;
            reference_points_first <= 1'b0;
            reference_points_base <= 1'b0;
        end else begin
            spectrum_points <= sweep_chunk_data;
            reference_points <= reference_chunk_data;
            reference_points_first <= reference_chunk_first;
            reference_points_base <= reference_chunk_base;
        end
    end

    // REFERENCE WINDOW
    // The window shifts every cycle and new points enter at the top. The points shifted out are kept one
    // more cycle, because points 24 to 31 are taken for the bank a cycle after the last step.
    logic [WINDOW-1:0][7:0] window;
    logic [POINTS-1:0][7:0] window_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
            window_out <= '0;
        end else begin
            window <= {reference_points, window[WINDOW-1:POINTS]};
            window_out <= window[POINTS-1:0];
        end
    end

    // LANES
    // Lane (lag, part) multiplies spectrum point POINTS*step + part by window slot lag + part, so the
    // parts of a lag cover alternate points and are added when the bank is taken.
    wire [15:0][20:0]           lag_total;
    wire [15:0][POINTS:0][20:0] part_total;
    logic [POINTS-1:0][7:0]     spectrum_delayed;   // the spectrum in step with the products

    for (genvar lag = 0; lag < 16; lag++) begin : gen_lag
        wire lag_clk = (lag < SPILL_LAGS) ? spill_clk : clk;

        assign part_total[lag][0] = '0;
        assign lag_total[lag] = part_total[lag][POINTS];

        for (genvar part = 0; part < POINTS; part++) begin : gen_part
            logic signed [7:0]  reference_operand;
            logic signed [15:0] product_next;
            logic signed [15:0] product;        // within -32,640 to 32,385
            logic signed [20:0] accumulator;
            logic signed [20:0] product_extended;
            logic signed [20:0] accumulator_next;

            assign reference_operand = window[lag + part] & {8{window_mask[lag + part]}};
            assign product_next = $signed({1'b0, spectrum_points[part]}) * reference_operand;
            assign product_extended = {{5{product[15]}}, product};
            assign accumulator_next = accumulate_first ? product_extended : accumulator + product_extended;
            assign part_total[lag][part + 1] = part_total[lag][part] + accumulator;

            always_ff @(posedge lag_clk or negedge rst_n) begin
                if (!rst_n) begin
                    product <= '0;
                    accumulator <= '0;
                end else begin
                    product <= product_next;
                    accumulator <= accumulator_next;
                end
            end
        end
    end

    // SPECTRUM AND REFERENCE SUMS
    logic [12:0]        spectrum_running;
    logic [9:0]         spectrum_step;
    logic signed [12:0] reference_running;
    logic signed [12:0] reference_step;

    wire [POINTS:0][9:0]  spectrum_partial;
    wire [POINTS:0][12:0] reference_partial;

    assign spectrum_partial[0] = '0;
    assign reference_partial[0] = '0;

    for (genvar part = 0; part < POINTS; part++) begin : gen_point_sum
        logic [7:0] spectrum_point;
        logic [7:0] reference_point;

        assign spectrum_point = spectrum_delayed[part];
        assign reference_point = reference_points[part];
        assign spectrum_partial[part + 1] = spectrum_partial[part] + {2'b00, spectrum_point};
        assign reference_partial[part + 1] = reference_partial[part] + {{5{reference_point[7]}}, reference_point};
    end

    assign spectrum_step = spectrum_partial[POINTS];
    assign reference_step = reference_partial[POINTS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_delayed <= '0;
            spectrum_running <= '0;
            reference_running <= '0;
            reference_base_sum <= '0;
        end else begin
            spectrum_delayed <= spectrum_points;
            spectrum_running <= (accumulate_first ? 13'd0 : spectrum_running) + 13'(spectrum_step);
            reference_running <= (reference_points_first ? 13'sd0 : reference_running) + reference_step;
            if (reference_points_base) begin
                reference_base_sum <= reference_running;
            end
        end
    end

    // FIRST REFERENCE POINTS
    // Points 0 to 6 have left the window before the peak stage needs them, so they are kept here.
    logic [6:0][7:0] head;

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
        end else begin
            head <= window[14-POINTS:8-POINTS];
        end
    end

    // RESULT BANK
    // Taken once the accumulators hold the last products, while the lanes run the next bin.
    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_sum <= '0;
            spectrum_sum <= '0;
            reference_tail <= '0;
            reference_head <= '0;
        end else begin
            lag_sum <= lag_total;
            spectrum_sum <= spectrum_running;
            reference_tail <= {window[7-POINTS:0], window_out};
            reference_head <= head;
        end
    end

endmodule
