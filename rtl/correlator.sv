// Correlator: cross-correlates each bin's sweep spectrum with its reference and interpolates the peak.
module correlator #(
    parameter int LANES = 16   // multipliers, 16 or 32
) (
    input  logic             clk,
    input  logic             lane_group_clk,      // the lanes' scan group, same core_clk
    input  logic             rst_n,
    input  logic             scan_enable,
    input  logic             last_pulse_bin_written,
    input  logic [9:0]       last_pulse_bin_index,
    input  logic             sweep_bank,
    output logic             sweep_read_request,
    output logic [2:0]       sweep_read_macro,
    output logic [9:0]       sweep_read_address,
    input  logic             sweep_read_grant,
    input  logic [7:0][63:0] sweep_read_data,
    input  logic             ref_load_valid,
    input  logic [1:0]       ref_load_macro,
    input  logic [9:0]       ref_load_address,
    input  logic [63:0]      ref_load_data,
    output logic [3:0]       ref_men,
    output logic [3:0]       ref_wen,
    output logic [3:0]       ref_ren,
    output logic [3:0][9:0]  ref_address,
    output logic [63:0]      ref_write_data,
    input  logic [3:0][63:0] ref_read_data,
    output logic             shift_valid,
    output logic [9:0]       shift_bin,
    output logic [15:0]      shift_value,
    input  logic             shift_accept,
    output logic             last_estimate_written,
    output logic [23:0]      cycles,
    output logic             busy
);

    localparam int POINTS = LANES / 16;                                     // points per cycle on each stream
    localparam int BIN_CYCLES = 512 / LANES;
    localparam int PHASE_BITS = $clog2(BIN_CYCLES);
    localparam int MACRO_CYCLES = 8 / POINTS;                               // cycles that stream one macro word
    localparam int WINDOW = ((14 + 2 * POINTS) / POINTS) * POINTS;          // reference points held for the lanes
    localparam int REFERENCE_LEAD = (WINDOW - 8) / POINTS + 2;              // cycles from selecting a chunk to the step that first uses it
    localparam int SWEEP_LEAD = 2;
    localparam int LAST_BIN = 1023;

    if (LANES != 16 && LANES != 32) begin : gen_lanes_check
        $error("correlator: LANES must be 16 or 32");
    end

    // PENDING BINS
    // The spectrum writer reports bins in order, so a count of written bins is enough.
    logic [10:0] pending;
    logic [9:0]  next_bin;
    logic        bank;
    logic        launch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else if (last_pulse_bin_written && !launch) begin
            pending <= pending + 11'd1;
        end else if (launch && !last_pulse_bin_written) begin
            pending <= pending - 11'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_bin <= '0;
        end else if (launch) begin
            next_bin <= next_bin + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank <= 1'b0;
        end else if (last_pulse_bin_written && last_pulse_bin_index == 10'd0) begin
            bank <= sweep_bank;
        end
    end

    // BIN SLOTS
    // A bin spends one slot of BIN_CYCLES being launched (reads and the reference lead) and the next
    // being computed; every event of a bin sits at a fixed offset from the start of its compute slot.
    logic [PHASE_BITS-1:0] phase;
    logic                  launch_valid;
    logic [9:0]            launch_bin;
    logic                  compute_valid;
    logic [9:0]            compute_bin;
    logic                  running;
    logic                  boundary;
    logic [PHASE_BITS-1:0] phase_next;
    logic                  launch_valid_next;
    logic [9:0]            launch_bin_next;
    logic                  compute_valid_next;
    logic [9:0]            compute_bin_next;

    assign running = launch_valid || compute_valid;
    assign boundary = !running || phase == PHASE_BITS'(BIN_CYCLES - 1);
    assign launch = boundary && pending != '0;

    always_comb begin
        phase_next = phase + 1'b1;
        launch_valid_next = launch_valid;
        launch_bin_next = launch_bin;
        compute_valid_next = compute_valid;
        compute_bin_next = compute_bin;
        if (boundary) begin
            phase_next = '0;
            launch_valid_next = launch;
            launch_bin_next = next_bin;
            compute_valid_next = launch_valid;
            compute_bin_next = launch_bin;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            launch_valid <= 1'b0;
            launch_bin <= '0;
            compute_valid <= 1'b0;
            compute_bin <= '0;
        end else begin
            phase <= phase_next;
            launch_valid <= launch_valid_next;
            launch_bin <= launch_bin_next;
            compute_valid <= compute_valid_next;
            compute_bin <= compute_bin_next;
        end
    end

    // Offsets are counted from the first cycle of the compute slot, so negative ones fall in the launch slot.
    function automatic logic at_offset(input int offset, input logic [PHASE_BITS-1:0] phase_value,
                                       input logic launch_slot_valid, input logic compute_slot_valid);
        if (offset < 0) begin
            at_offset = launch_slot_valid && phase_value == PHASE_BITS'(offset + BIN_CYCLES);
        end else begin
            at_offset = compute_slot_valid && phase_value == PHASE_BITS'(offset);
        end
    endfunction

    // REFERENCE READS AND LOADS
    // Each reference word is read two cycles before its first chunk is selected.
    logic [3:0] reference_read_next;
    logic [9:0] reference_read_bin_next;
    logic [3:0] reference_read;
    logic [9:0] reference_read_address;

    always_comb begin
        reference_read_bin_next = compute_bin_next;
        for (int macro = 0; macro < 4; macro++) begin
            reference_read_next[macro] = at_offset(macro * MACRO_CYCLES - REFERENCE_LEAD - 2, phase_next,
                                                   launch_valid_next, compute_valid_next);
            if (macro * MACRO_CYCLES - REFERENCE_LEAD - 2 < 0 && reference_read_next[macro]) begin
                reference_read_bin_next = launch_bin_next;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_read <= '0;
            reference_read_address <= '0;
        end else begin
            reference_read <= reference_read_next;
            if (reference_read_next != '0) begin
                reference_read_address <= reference_read_bin_next;
            end
        end
    end

    // Loads come only while the chip is idle; a load still takes the port over any read.
    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            ref_wen[macro] = ref_load_valid && ref_load_macro == 2'(macro);
            ref_ren[macro] = reference_read[macro] && !ref_load_valid;
            ref_men[macro] = ref_wen[macro] || ref_ren[macro];
            ref_address[macro] = ref_load_valid ? ref_load_address : reference_read_address;
        end
    end

    assign ref_write_data = ref_load_data;

    // SWEEP READS
    // A sweep read is issued three cycles before its first chunk is selected, so a read refused for a
    // spectrum write is repeated in the next cycle and still arrives in time.
    logic       sweep_issue_next;
    logic [1:0] sweep_issue_macro_next;
    logic [9:0] sweep_issue_bin_next;

    always_comb begin
        sweep_issue_next = 1'b0;
        sweep_issue_macro_next = '0;
        sweep_issue_bin_next = compute_bin_next;
        for (int macro = 0; macro < 4; macro++) begin
            if (at_offset(macro * MACRO_CYCLES - SWEEP_LEAD - 3, phase_next, launch_valid_next, compute_valid_next)) begin
                sweep_issue_next = 1'b1;
                sweep_issue_macro_next = 2'(macro);
                if (macro * MACRO_CYCLES - SWEEP_LEAD - 3 < 0) begin
                    sweep_issue_bin_next = launch_bin_next;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_read_request <= 1'b0;
            sweep_read_macro <= '0;
            sweep_read_address <= '0;
        end else if (sweep_issue_next) begin
            sweep_read_request <= 1'b1;
            sweep_read_macro <= {bank, sweep_issue_macro_next};
            sweep_read_address <= sweep_issue_bin_next;
        end else if (sweep_read_grant) begin
            sweep_read_request <= 1'b0;
        end
    end

    // STREAM SELECTS
    // Chunk g of a bin's spectrum is selected two cycles before step g, and chunk g of its reference
    // REFERENCE_LEAD cycles before step g: the lanes register a chunk at its macro, then merge the chunks.
    // Every macro has its own select and chunk index registers, so that no select fans out across the die.
    // An index is cleared while its macro is not selected, which also keeps synthesis from merging the copies.
    logic [PHASE_BITS-1:0] sweep_chunk_next;
    logic                  sweep_chunk_valid_next;
    logic [7:0]            sweep_select_next;
    logic [PHASE_BITS-1:0] reference_chunk_next;
    logic                  reference_chunk_valid_next;
    logic [3:0]            reference_select_next;
    logic [7:0]            sweep_select;
    logic [7:0][2:0]       sweep_chunk;
    logic [3:0]            reference_select;
    logic [3:0][2:0]       reference_chunk;
    logic                  reference_first;
    logic                  reference_base;

    always_comb begin
        sweep_chunk_next = phase_next + PHASE_BITS'(SWEEP_LEAD);
        sweep_chunk_valid_next = phase_next < PHASE_BITS'(BIN_CYCLES - SWEEP_LEAD) ? compute_valid_next : launch_valid_next;
        reference_chunk_next = phase_next + PHASE_BITS'(REFERENCE_LEAD);
        reference_chunk_valid_next = phase_next < PHASE_BITS'(BIN_CYCLES - REFERENCE_LEAD) ? compute_valid_next : launch_valid_next;
        for (int macro = 0; macro < 8; macro++) begin
            sweep_select_next[macro] = sweep_chunk_valid_next && {bank, sweep_chunk_next[PHASE_BITS-1 -: 2]} == 3'(macro);
        end
        for (int macro = 0; macro < 4; macro++) begin
            reference_select_next[macro] = reference_chunk_valid_next && reference_chunk_next[PHASE_BITS-1 -: 2] == 2'(macro);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_select <= '0;
            sweep_chunk <= '0;
            reference_select <= '0;
            reference_chunk <= '0;
            reference_first <= 1'b0;
            reference_base <= 1'b0;
        end else begin
            sweep_select <= sweep_select_next;
            reference_select <= reference_select_next;
            for (int macro = 0; macro < 8; macro++) begin
                sweep_chunk[macro] <= sweep_select_next[macro] ? 3'(sweep_chunk_next[PHASE_BITS-3:0]) : 3'd0;
            end
            for (int macro = 0; macro < 4; macro++) begin
                reference_chunk[macro] <= reference_select_next[macro] ? 3'(reference_chunk_next[PHASE_BITS-3:0]) : 3'd0;
            end
            reference_first <= reference_chunk_next == '0;
            reference_base <= reference_chunk_next == PHASE_BITS'(24 / POINTS);
        end
    end

    // LANE CONTROLS
    // Window slot i holds reference point POINTS*step - 8 + i of the bin in the lanes; slots outside
    // points 0 to 31 are masked, because they hold points of the neighbouring bins.
    // The last products are added in the cycle after the last step, and the bank is taken in the next.
    logic [14+POINTS:0] window_mask;
    logic              accumulate_first;
    logic              head_capture;
    logic              last_add;
    logic              bank_capture;
    logic [9:0]        last_add_bin;
    logic [9:0]        capture_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_mask <= '0;
            accumulate_first <= 1'b0;
            head_capture <= 1'b0;
            last_add <= 1'b0;
            bank_capture <= 1'b0;
            last_add_bin <= '0;
            capture_bin <= '0;
        end else begin
            for (int slot = 0; slot < 15 + POINTS; slot++) begin
                window_mask[slot] <= compute_valid_next
                                     && POINTS * phase_next + slot >= 8
                                     && POINTS * phase_next + slot <= 39;
            end
            accumulate_first <= phase_next == PHASE_BITS'(1);
            head_capture <= compute_valid_next && phase_next == PHASE_BITS'(1);
            last_add <= compute_valid && phase == PHASE_BITS'(BIN_CYCLES - 1);
            bank_capture <= last_add;
            if (compute_valid && phase == PHASE_BITS'(BIN_CYCLES - 1)) begin
                last_add_bin <= compute_bin;
            end
            if (last_add) begin
                capture_bin <= last_add_bin;
            end
        end
    end

    // CLOCK GATES
    // The lanes sit in a scan group of their own, except the first SPILL_LAGS lags, which stay on
    // the control's group so that the four groups hold equal register counts.
    localparam int SPILL_LAGS = 3;

    logic lane_clk;
    logic spill_clk;
    logic head_clk;
    logic bank_clk;
    logic peak_clk;
    logic peak_busy;

    clock_gate u_lane_gate (
        .clk         (lane_group_clk),
        .enable      (running || last_add),
        .test_enable (scan_enable),
        .gated_clk   (lane_clk)
    );

    clock_gate u_spill_gate (
        .clk         (clk),
        .enable      (running || last_add),
        .test_enable (scan_enable),
        .gated_clk   (spill_clk)
    );

    clock_gate u_head_gate (
        .clk         (lane_group_clk),
        .enable      (head_capture),
        .test_enable (scan_enable),
        .gated_clk   (head_clk)
    );

    clock_gate u_bank_gate (
        .clk         (lane_group_clk),
        .enable      (bank_capture),
        .test_enable (scan_enable),
        .gated_clk   (bank_clk)
    );

    clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (bank_capture || peak_busy),
        .test_enable (scan_enable),
        .gated_clk   (peak_clk)
    );

    // LANES
    logic [15:0][20:0]     lag_sum;
    logic [12:0]           spectrum_sum;
    logic [7:0][7:0]       reference_tail;
    logic [6:0][7:0]       reference_head;
    logic signed [12:0]    reference_base_sum;

    correlator_lanes #(
        .LANES      (LANES),
        .SPILL_LAGS (SPILL_LAGS)
    ) u_lanes (
        .clk                (lane_clk),
        .spill_clk          (spill_clk),
        .head_clk           (head_clk),
        .bank_clk           (bank_clk),
        .rst_n              (rst_n),
        .sweep_read_data    (sweep_read_data),
        .ref_read_data      (ref_read_data),
        .sweep_select       (sweep_select),
        .sweep_chunk        (sweep_chunk),
        .reference_select   (reference_select),
        .reference_chunk    (reference_chunk),
        .reference_first    (reference_first),
        .reference_base     (reference_base),
        .window_mask        (window_mask),
        .accumulate_first   (accumulate_first),
        .lag_sum            (lag_sum),
        .spectrum_sum       (spectrum_sum),
        .reference_tail     (reference_tail),
        .reference_head     (reference_head),
        .reference_base_sum (reference_base_sum)
    );

    // PEAK AND INTERPOLATION
    logic        estimate_valid;
    logic [9:0]  estimate_bin;
    logic [15:0] estimate_value;

    correlator_peak u_peak (
        .clk                (peak_clk),
        .rst_n              (rst_n),
        .load               (bank_capture),
        .load_bin           (capture_bin),
        .reference_base_sum (reference_base_sum),
        .lag_sum            (lag_sum),
        .spectrum_sum       (spectrum_sum),
        .reference_tail     (reference_tail),
        .reference_head     (reference_head),
        .estimate_valid     (estimate_valid),
        .estimate_bin       (estimate_bin),
        .estimate_value     (estimate_value),
        .busy               (peak_busy)
    );

    // OUTPUT QUEUE
    // Fusion may hold off a shift write for a few cycles; two entries cover that at one estimate per bin time.
    logic [1:0]  queue_count;
    logic [9:0]  queue_bin;
    logic [15:0] queue_value;
    logic        shift_taken;

    assign shift_taken = shift_valid && shift_accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            shift_valid <= 1'b0;
            shift_bin <= '0;
            shift_value <= '0;
            queue_bin <= '0;
            queue_value <= '0;
        end else begin
            case ({estimate_valid, shift_taken})
                2'b10: begin
                    queue_count <= queue_count + 2'd1;
                    if (!shift_valid) begin
                        shift_valid <= 1'b1;
                        shift_bin <= estimate_bin;
                        shift_value <= estimate_value;
                    end else begin
                        queue_bin <= estimate_bin;
                        queue_value <= estimate_value;
                    end
                end
                2'b01: begin
                    queue_count <= queue_count - 2'd1;
                    shift_valid <= queue_count == 2'd2;
                    shift_bin <= queue_bin;
                    shift_value <= queue_value;
                end
                2'b11: begin
                    if (queue_count == 2'd1) begin
                        shift_bin <= estimate_bin;
                        shift_value <= estimate_value;
                    end else begin
                        shift_bin <= queue_bin;
                        shift_value <= queue_value;
                        queue_bin <= estimate_bin;
                        queue_value <= estimate_value;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // SWEEP STATUS
    logic        timing;
    logic [23:0] cycle_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing <= 1'b0;
            cycle_count <= '0;
            cycles <= '0;
        end else begin
            if (estimate_valid && estimate_bin == 10'd0) begin
                timing <= 1'b1;
                cycle_count <= 24'd1;
            end else if (timing) begin
                cycle_count <= cycle_count + 24'd1;
            end
            if (timing && estimate_valid && estimate_bin == 10'(LAST_BIN)) begin
                timing <= 1'b0;
                cycles <= cycle_count;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            last_estimate_written <= 1'b0;
        end else begin
            last_estimate_written <= shift_taken && shift_bin == 10'(LAST_BIN);
            if (last_pulse_bin_written && last_pulse_bin_index == 10'd0) begin
                busy <= 1'b1;
            end else if (shift_taken && shift_bin == 10'(LAST_BIN)) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
