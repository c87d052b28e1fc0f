// Demodulator core: units, memories and their clocks behind the pad ring.
module undercroft_core #(
    parameter int LANES = 16   // correlator multipliers, 16 or 32
) (
    input  logic        core_clk,
    input  logic        adc_clk,
    input  logic        host_rx_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [23:0] adc_data,
    input  logic        host_rx_valid,
    input  logic [3:0]  host_rx_data,
    input  logic [7:0]  scan_in,
    output logic        host_tx_clk,
    output logic        host_tx_valid,
    output logic [7:0]  host_tx_data,
    output logic        laser_trig,
    output logic [5:0]  laser_step,
    output logic [3:0]  status,
    output logic [7:0]  scan_out
);

    // CLOCKS AND RESETS
    logic [3:0] clk_group;
    logic       clk_adc;
    logic       clk_rx;
    logic       rst_core_n;
    logic       rst_datapath_n;
    logic       datapath_stop;
    logic       rst_adc_n;
    logic       rst_adc_fifo_n;
    logic       rst_rx_n;
    logic       rst_rx_fifo_n;
    logic       scan_enable;
    logic       reset_adc_request;
    logic       reset_rx_request;
    logic       reset_core_request;
    logic       adc_reset_busy;
    logic       rx_reset_busy;
    logic       core_reset_busy;

    clock_reset_control u_clkrst (
        .core_clk           (core_clk),
        .adc_clk            (adc_clk),
        .host_rx_clk        (host_rx_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .reset_adc_request  (reset_adc_request),
        .reset_rx_request   (reset_rx_request),
        .reset_core_request (reset_core_request),
        .clk_group          (clk_group),
        .clk_adc            (clk_adc),
        .clk_rx             (clk_rx),
        .rst_core_n         (rst_core_n),
        .rst_datapath_n     (rst_datapath_n),
        .datapath_stop      (datapath_stop),
        .rst_adc_n          (rst_adc_n),
        .rst_adc_fifo_n     (rst_adc_fifo_n),
        .rst_rx_n           (rst_rx_n),
        .rst_rx_fifo_n      (rst_rx_fifo_n),
        .scan_enable        (scan_enable),
        .adc_reset_busy     (adc_reset_busy),
        .rx_reset_busy      (rx_reset_busy),
        .core_reset_busy    (core_reset_busy)
    );

    // Scan chains are stitched by the flow; the ports stand here for it.
    assign scan_out = 8'b0;

    // OUTPUTS IN TEST MODE
    // A scan load leaves arbitrary values in the packet unit, and host_tx_valid frames a host word, so
    // test_mode holds it low. The sequencer clears its laser registers in test mode itself.
    logic host_tx_valid_core;

    assign host_tx_valid = host_tx_valid_core && !test_mode;

    // CONFIGURATION
    logic        run;
    logic [15:0] pulse_period;
    logic [10:0] window_delay;
    logic [11:0] offset_i;
    logic [11:0] offset_q;
    logic [3:0]  alpha_shift;
    logic [15:0] shift_gain;
    logic        bist_start;

    // PULSE SEQUENCER
    logic        laser_phase;
    logic        window_start;
    logic        pulse_is_scan;
    logic [4:0]  pulse_step;
    logic [5:0]  pulse_index;
    logic        sweep_bank;
    logic        first_phase_pulse;
    logic        running;
    logic [15:0] sweep_count;
    logic        bist_busy;
    logic        sequencer_hold;
    logic        frame_busy;

    pulse_sequencer u_seq (
        .clk               (clk_group[1]),
        .rst_n             (rst_core_n),
        .rst_datapath_n    (rst_datapath_n),
        .datapath_stop     (datapath_stop),
        .test_mode         (test_mode),
        .run               (run),
        .pulse_period      (pulse_period),
        .window_delay      (window_delay),
        .hold_off          (sequencer_hold),
        .laser_trig        (laser_trig),
        .laser_step        (laser_step),
        .laser_phase       (laser_phase),
        .window_start      (window_start),
        .pulse_is_scan     (pulse_is_scan),
        .pulse_step        (pulse_step),
        .pulse_index       (pulse_index),
        .sweep_bank        (sweep_bank),
        .first_phase_pulse (first_phase_pulse),
        .running           (running),
        .sweep_count       (sweep_count)
    );

    // ADC FRONT END
    logic        bin_valid;
    logic [9:0]  bin_index;
    logic [15:0] bin_phase;
    logic [7:0]  bin_power;
    logic        bin_is_scan;
    logic [4:0]  bin_step;
    logic        fifo_overflow;
    logic        fifo_underflow;
    logic        front_end_busy;
    logic [23:0] window_sample;
    logic        window_done;
    logic [13:0] window_clipped_samples;
    logic [13:0] window_first_clipped;

    adc_front_end u_afe (
        .clk_adc        (clk_adc),
        .rst_adc_n      (rst_adc_n),
        .adc_data       (adc_data),
        .clk            (clk_group[0]),
        .rst_n          (rst_datapath_n),
        .rst_fifo_n     (rst_adc_fifo_n),
        .offset_i       (offset_i),
        .offset_q       (offset_q),
        .window_start   (window_start),
        .pulse_is_scan  (pulse_is_scan),
        .pulse_step     (pulse_step),
        .bin_valid      (bin_valid),
        .bin_index      (bin_index),
        .bin_phase      (bin_phase),
        .bin_power      (bin_power),
        .bin_is_scan    (bin_is_scan),
        .bin_step       (bin_step),
        .fifo_overflow  (fifo_overflow),
        .fifo_underflow (fifo_underflow),
        .window_sample  (window_sample),
        .window_done            (window_done),
        .window_clipped_samples (window_clipped_samples),
        .window_first_clipped   (window_first_clipped),
        .busy           (front_end_busy)
    );

    // MEMORY BIST CONTROL
    logic        bist_enable;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_address;
    logic        bist_pattern;
    logic        bist_compare;
    logic        bist_clear;
    logic [13:0] bist_fail;
    logic        bist_done;
    logic        bist_pass;
    logic [13:0] bist_result;

    memory_bist u_mbist (
        .clk          (clk_group[1]),
        .rst_n        (rst_core_n),
        .start        (bist_start),
        .fail         (bist_fail),
        .bist_enable  (bist_enable),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear),
        .busy         (bist_busy),
        .done         (bist_done),
        .pass         (bist_pass),
        .result       (bist_result)
    );

    // SPECTRUM WRITER AND SWEEP BANKS
    // Macro index m: 0 to 3 are swa0 to swa3, 4 to 7 are swb0 to swb3.
    logic [7:0]       sweep_men;
    logic [7:0]       sweep_wen;
    logic [7:0]       sweep_ren;
    logic [7:0][9:0]  sweep_address;
    logic [63:0]      sweep_write_data;
    logic [63:0]      sweep_bit_mask;
    logic [7:0][63:0] sweep_read_data;
    logic             sweep_read_request;
    logic [2:0]       sweep_read_macro;
    logic [9:0]       sweep_read_address;
    logic             sweep_read_grant;
    logic             last_pulse_bin_written;
    logic [9:0]       last_pulse_bin_index;
    logic             last_pulse_bank;

    spectrum_writer u_swr (
        .clk                    (clk_group[1]),
        .rst_n                  (rst_datapath_n),
        .bin_valid              (bin_valid),
        .bin_index              (bin_index),
        .bin_power              (bin_power),
        .bin_is_scan            (bin_is_scan),
        .bin_step               (bin_step),
        .window_start           (window_start),
        .sweep_bank             (sweep_bank),
        .read_request           (sweep_read_request),
        .read_macro             (sweep_read_macro),
        .read_address           (sweep_read_address),
        .read_grant             (sweep_read_grant),
        .macro_men              (sweep_men),
        .macro_wen              (sweep_wen),
        .macro_ren              (sweep_ren),
        .macro_address          (sweep_address),
        .macro_write_data       (sweep_write_data),
        .macro_bit_mask         (sweep_bit_mask),
        .last_pulse_bin_written (last_pulse_bin_written),
        .last_pulse_bin_index   (last_pulse_bin_index),
        .last_pulse_bank        (last_pulse_bank)
    );

    sram_sp_1024x64 u_swa0 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[0]), .wen(sweep_wen[0]), .ren(sweep_ren[0]), .address(sweep_address[0]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[0]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[0]));
    sram_sp_1024x64 u_swa1 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[1]), .wen(sweep_wen[1]), .ren(sweep_ren[1]), .address(sweep_address[1]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[1]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[1]));
    sram_sp_1024x64 u_swa2 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[2]), .wen(sweep_wen[2]), .ren(sweep_ren[2]), .address(sweep_address[2]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[2]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[2]));
    sram_sp_1024x64 u_swa3 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[3]), .wen(sweep_wen[3]), .ren(sweep_ren[3]), .address(sweep_address[3]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[3]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[3]));
    sram_sp_1024x64 u_swb0 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[4]), .wen(sweep_wen[4]), .ren(sweep_ren[4]), .address(sweep_address[4]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[4]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[4]));
    sram_sp_1024x64 u_swb1 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[5]), .wen(sweep_wen[5]), .ren(sweep_ren[5]), .address(sweep_address[5]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[5]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[5]));
    sram_sp_1024x64 u_swb2 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[6]), .wen(sweep_wen[6]), .ren(sweep_ren[6]), .address(sweep_address[6]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[6]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[6]));
    sram_sp_1024x64 u_swb3 (.clk(clk_group[0]), .test_mode(test_mode), .men(sweep_men[7]), .wen(sweep_wen[7]), .ren(sweep_ren[7]), .address(sweep_address[7]), .write_data(sweep_write_data), .bit_mask(sweep_bit_mask), .read_data(sweep_read_data[7]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[7]));

    // CORRELATOR AND REFERENCE MEMORIES
    logic [3:0]       ref_men;
    logic [3:0]       ref_wen;
    logic [3:0]       ref_ren;
    logic [3:0][9:0]  ref_address;
    logic [63:0]      ref_write_data;
    logic [3:0][63:0] ref_read_data;
    logic             ref_load_valid;
    logic [1:0]       ref_load_macro;
    logic [9:0]       ref_load_address;
    logic [63:0]      ref_load_data;
    logic             shift_valid;
    logic [9:0]       shift_bin;
    logic [15:0]      shift_value;
    logic             shift_accept;
    logic             last_estimate_written;
    logic [23:0]      correlator_cycles;
    logic             correlator_busy;

    correlator #(
        .LANES (LANES)
    ) u_cor (
        .clk                    (clk_group[1]),
        .lane_group_clk         (clk_group[2]),
        .rst_n                  (rst_datapath_n),
        .scan_enable            (scan_enable),
        .last_pulse_bin_written (last_pulse_bin_written),
        .last_pulse_bin_index   (last_pulse_bin_index),
        .sweep_bank             (last_pulse_bank),
        .sweep_read_request     (sweep_read_request),
        .sweep_read_macro       (sweep_read_macro),
        .sweep_read_address     (sweep_read_address),
        .sweep_read_grant       (sweep_read_grant),
        .sweep_read_data        (sweep_read_data),
        .ref_load_valid         (ref_load_valid),
        .ref_load_macro         (ref_load_macro),
        .ref_load_address       (ref_load_address),
        .ref_load_data          (ref_load_data),
        .ref_men                (ref_men),
        .ref_wen                (ref_wen),
        .ref_ren                (ref_ren),
        .ref_address            (ref_address),
        .ref_write_data         (ref_write_data),
        .ref_read_data          (ref_read_data),
        .shift_valid            (shift_valid),
        .shift_bin              (shift_bin),
        .shift_value            (shift_value),
        .shift_accept           (shift_accept),
        .last_estimate_written  (last_estimate_written),
        .cycles                 (correlator_cycles),
        .busy                   (correlator_busy)
    );

    // References are written as whole words, so their masks are tied.
    sram_sp_1024x64 u_ref0 (.clk(clk_group[1]), .test_mode(test_mode), .men(ref_men[0]), .wen(ref_wen[0]), .ren(ref_ren[0]), .address(ref_address[0]), .write_data(ref_write_data), .bit_mask({64{1'b1}}), .read_data(ref_read_data[0]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[8]));
    sram_sp_1024x64 u_ref1 (.clk(clk_group[1]), .test_mode(test_mode), .men(ref_men[1]), .wen(ref_wen[1]), .ren(ref_ren[1]), .address(ref_address[1]), .write_data(ref_write_data), .bit_mask({64{1'b1}}), .read_data(ref_read_data[1]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[9]));
    sram_sp_1024x64 u_ref2 (.clk(clk_group[1]), .test_mode(test_mode), .men(ref_men[2]), .wen(ref_wen[2]), .ren(ref_ren[2]), .address(ref_address[2]), .write_data(ref_write_data), .bit_mask({64{1'b1}}), .read_data(ref_read_data[2]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[10]));
    sram_sp_1024x64 u_ref3 (.clk(clk_group[1]), .test_mode(test_mode), .men(ref_men[3]), .wen(ref_wen[3]), .ren(ref_ren[3]), .address(ref_address[3]), .write_data(ref_write_data), .bit_mask({64{1'b1}}), .read_data(ref_read_data[3]), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[11]));

    // FUSION, STATE AND OUTPUT BUFFER
    logic        state_men;
    logic        state_wen;
    logic        state_ren;
    logic [9:0]  state_address;
    logic [63:0] state_write_data;
    logic [63:0] state_bit_mask;
    logic [63:0] state_read_data;
    logic        result_men;
    logic        result_wen;
    logic [8:0]  result_address;
    logic [31:0] result_write_data;
    logic        result_written;
    logic [9:0]  result_bin;
    logic [23:0] estimate_latency;
    logic        fusion_busy;

    fusion u_fus (
        .clk                    (clk_group[3]),
        .rst_n                  (rst_datapath_n),
        .bin_valid              (bin_valid),
        .bin_index              (bin_index),
        .bin_phase              (bin_phase),
        .bin_is_scan            (bin_is_scan),
        .first_phase_pulse      (first_phase_pulse),
        .alpha_shift            (alpha_shift),
        .shift_gain             (shift_gain),
        .shift_valid            (shift_valid),
        .shift_bin              (shift_bin),
        .shift_value            (shift_value),
        .shift_accept           (shift_accept),
        .last_pulse_bin_written (last_pulse_bin_written),
        .last_pulse_bin_index   (last_pulse_bin_index),
        .last_estimate_written  (last_estimate_written),
        .state_men              (state_men),
        .state_wen              (state_wen),
        .state_ren              (state_ren),
        .state_address          (state_address),
        .state_write_data       (state_write_data),
        .state_bit_mask         (state_bit_mask),
        .state_read_data        (state_read_data),
        .result_men             (result_men),
        .result_wen             (result_wen),
        .result_address         (result_address),
        .result_write_data      (result_write_data),
        .result_written         (result_written),
        .result_bin             (result_bin),
        .estimate_latency       (estimate_latency),
        .busy                   (fusion_busy)
    );

    sram_sp_1024x64 u_state (.clk(clk_group[1]), .test_mode(test_mode), .men(state_men), .wen(state_wen), .ren(state_ren), .address(state_address), .write_data(state_write_data), .bit_mask(state_bit_mask), .read_data(state_read_data), .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_address(bist_address), .bist_pattern(bist_pattern), .bist_compare(bist_compare), .bist_clear(bist_clear), .bist_fail(bist_fail[12]));

    logic        frame_men;
    logic        frame_ren;
    logic [8:0]  frame_address;
    logic [31:0] frame_read_data;

    sram_dp_512x32 u_outbuf (
        .clk            (clk_group[0]),
        .test_mode      (test_mode),
        .a_men          (result_men),
        .a_wen          (result_wen),
        .a_address      (result_address),
        .a_write_data   (result_write_data),
        .b_men          (frame_men),
        .b_ren          (frame_ren),
        .b_address      (frame_address),
        .b_read_data    (frame_read_data),
        .bist_enable    (bist_enable),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_address   (bist_address),
        .bist_pattern   (bist_pattern),
        .bist_compare   (bist_compare),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail[13])
    );

    // SEQUENCER START
    // A start waits for BIST, for the correlator's last sweep and for the frame under way. Fusion's
    // initializing writes then come after every estimate of that sweep, and the new pulse's results
    // cannot overwrite an outbuf word that the frame has still to send. run counts as work, so that no
    // BIST or reference load is accepted in the cycles between the end of a hold and the first trigger.
    assign sequencer_hold = bist_busy || correlator_busy || frame_busy;

    // PACKET INTERFACE
    logic idle;

    assign idle = !run && !running && !front_end_busy && !correlator_busy && !fusion_busy;

    packet_interface u_pkt (
        .clk_rx             (clk_rx),
        .rst_rx_n           (rst_rx_n),
        .host_rx_valid      (host_rx_valid),
        .host_rx_data       (host_rx_data),
        .clk                (clk_group[3]),
        .rst_core_n         (rst_core_n),
        .rst_datapath_n     (rst_datapath_n),
        .rst_fifo_n         (rst_rx_fifo_n),
        .datapath_stop      (datapath_stop),
        .host_tx_clk        (host_tx_clk),
        .host_tx_valid      (host_tx_valid_core),
        .host_tx_data       (host_tx_data),
        .phase_window_start (window_start && !pulse_is_scan),
        .result_written     (result_written),
        .result_bin         (result_bin),
        .frame_men          (frame_men),
        .frame_ren          (frame_ren),
        .frame_address      (frame_address),
        .frame_read_data    (frame_read_data),
        .datapath_idle      (idle),
        .frame_busy         (frame_busy),
        .running            (running),
        .adc_reset_busy     (adc_reset_busy),
        .rx_reset_busy      (rx_reset_busy),
        .core_reset_busy    (core_reset_busy),
        .bist_busy          (bist_busy),
        .bist_done          (bist_done),
        .bist_pass          (bist_pass),
        .bist_result        (bist_result),
        .fifo_overflow      (fifo_overflow),
        .fifo_underflow     (fifo_underflow),
        .sweep_count        (sweep_count),
        .pulse_index        (pulse_index),
        .correlator_cycles  (correlator_cycles),
        .estimate_latency   (estimate_latency),
        .window_sample      (window_sample),
        .window_done            (window_done),
        .window_clipped_samples (window_clipped_samples),
        .window_first_clipped   (window_first_clipped),
        .laser_phase        (laser_phase),
        .run                (run),
        .pulse_period       (pulse_period),
        .window_delay       (window_delay),
        .offset_i           (offset_i),
        .offset_q           (offset_q),
        .alpha_shift        (alpha_shift),
        .shift_gain         (shift_gain),
        .reset_adc_request  (reset_adc_request),
        .reset_rx_request   (reset_rx_request),
        .reset_core_request (reset_core_request),
        .bist_start         (bist_start),
        .ref_load_valid     (ref_load_valid),
        .ref_load_macro     (ref_load_macro),
        .ref_load_address   (ref_load_address),
        .ref_load_data      (ref_load_data),
        .status             (status)
    );

endmodule
