// Self-checking top-level testbench of Undercroft-DAS, driven and judged at the chip pins.
module undercroft_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // REGISTER MAP
    localparam logic [7:0] REG_ID               = 8'h00;
    localparam logic [7:0] REG_CONTROL          = 8'h01;
    localparam logic [7:0] REG_STATUS           = 8'h02;
    localparam logic [7:0] REG_PULSE_PERIOD     = 8'h03;
    localparam logic [7:0] REG_WINDOW_DELAY     = 8'h04;
    localparam logic [7:0] REG_OFFSET           = 8'h05;
    localparam logic [7:0] REG_FILTER           = 8'h06;
    localparam logic [7:0] REG_ERRORS           = 8'h07;
    localparam logic [7:0] REG_BIST_RESULT      = 8'h08;
    localparam logic [7:0] REG_SWEEP            = 8'h09;
    localparam logic [7:0] REG_CORR_CYCLES      = 8'h0A;
    localparam logic [7:0] REG_ESTIMATE_LATENCY = 8'h0B;
    localparam logic [7:0] REG_WINDOW_SAMPLE    = 8'h0C;
    localparam logic [7:0] REG_CLIP_COUNT       = 8'h0D;

    localparam logic [31:0] CHIP_ID        = 32'h5544_4153;
    localparam logic [31:0] CONTROL_RUN    = 32'h0000_0001;
    localparam logic [31:0] RESET_ADC      = 32'h0000_0100;
    localparam logic [31:0] RESET_RX       = 32'h0000_0200;
    localparam logic [31:0] RESET_CORE     = 32'h0000_0400;
    localparam logic [31:0] STATUS_IDLE    = 32'h0000_0002;
    localparam logic [31:0] DEFAULT_FILTER = 32'h0100_0004;

    localparam int ST_RUNNING         = 0;
    localparam int ST_IDLE            = 1;
    localparam int ST_ADC_RESET_BUSY  = 2;
    localparam int ST_RX_RESET_BUSY   = 3;
    localparam int ST_CORE_RESET_BUSY = 4;
    localparam int ST_BIST_BUSY       = 5;
    localparam int ST_BIST_DONE       = 6;
    localparam int ST_BIST_PASS       = 7;
    localparam int ST_FIFO_OVERFLOW   = 8;
    localparam int ST_FIFO_UNDERFLOW  = 9;

    localparam int PIN_RUNNING = 0;
    localparam int PIN_ERROR   = 1;
    localparam int PIN_IDLE    = 2;

    localparam logic [7:0] CMD_WRITE     = 8'h01;
    localparam logic [7:0] CMD_READ      = 8'h02;
    localparam logic [7:0] CMD_REFERENCE = 8'h03;
    localparam logic [7:0] CMD_BIST      = 8'h04;

    // WORKLOAD SETTINGS
    localparam int          BINS            = 1024;
    localparam int          BIN_SAMPLES     = 10;
    localparam int          WINDOW_SAMPLES  = BINS * BIN_SAMPLES;
    localparam int          MIN_PERIOD      = 12288;
    localparam int          WINDOW_DELAY    = 64;
    localparam logic [31:0] OFFSET_SETTING  = 32'h0FFB_0003;   // I +3, Q -5
    localparam logic [31:0] FILTER_NO_SHIFT = 32'h0000_0004;
    localparam logic [31:0] FILTER_SHIFT    = 32'h0100_0004;
    localparam int          WORKLOAD_PULSES = 67;
    localparam int          WORKLOAD_FRAMES = 34;
    localparam int          RAMP_PULSES     = 5;
    localparam int          RAMP_FRAMES     = 3;
    localparam int          FRAME_SPACING   = 16;

    typedef logic [7:0] byte_queue_t [$];
    typedef logic [3:0] nibble_queue_t [$];

    // PINS
    logic        core_clk = 1'b0;
    logic        adc_clk = 1'b1;
    logic        host_rx_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [23:0] adc_data = '0;
    logic        host_rx_valid = 1'b0;
    logic [3:0]  host_rx_data = '0;
    logic [7:0]  scan_in = '0;
    wire         host_tx_clk;
    wire         host_tx_valid;
    wire  [7:0]  host_tx_data;
    wire         laser_trig;
    wire  [5:0]  laser_step;
    wire  [3:0]  status;
    wire  [7:0]  scan_out;

    undercroft dut (
        .core_clk      (core_clk),
        .adc_clk       (adc_clk),
        .host_rx_clk   (host_rx_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .adc_data      (adc_data),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .scan_in       (scan_in),
        .host_tx_clk   (host_tx_clk),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .laser_trig    (laser_trig),
        .laser_step    (laser_step),
        .status        (status),
        .scan_out      (scan_out)
    );

    // RUN STATE
    string  test_name = "";
    string  cases_dir = "tests/cases";
    int     error_count = 0;
    bit     finishing = 1'b0;
    real    watchdog_ns = 0.0;
    longint cycle = 0;
    bit     checks_armed = 1'b0;   // set once rst_n has acted
    bit     reset_window = 1'b0;   // a reset is asserted or has just been released
    bit     rst_n_window = 1'b0;   // as reset_window, for rst_n alone
    bit     chip_reset_pending = 1'b0;
    real    reset_release_time = 0.0;
    longint reset_release_rx_edge = 0;
    int     rx_first_edge = 2;     // rx edges after a release before a packet may start, measured

    // CLOCKS
    real period_ns = 10.0;
    real rx_period_ns = 20.0;
    bit  clocks_started = 1'b0;
    bit  core_clock_parked = 1'b0;
    bit  adc_clock_stopped = 1'b0;
    bit  adc_phase = 1'b1;
    real core_rise_time = -1.0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        rx_period_ns = 2.0 * period_ns;
        clocks_started = 1'b1;

        // All edges fall on a half-period grid, which keeps the time steps few. adc_clk comes from the same
        // oscillator half a period behind core_clk, and host_rx_clk rises on falling edges of core_clk.
        forever begin
            #(period_ns / 2.0);
            if (core_clk || !core_clock_parked) begin
                core_clk = !core_clk;
                if (core_clk)
                    core_rise_time = $realtime;
            end
            adc_phase = !adc_phase;
            if (!adc_clock_stopped)
                adc_clk = adc_phase;
            if (adc_phase)
                host_rx_clk = !host_rx_clk;
        end
    end

    // REPORTING
    task automatic finish_run();
        if (finishing)
            return;
        finishing = 1'b1;
        if (read_response_data.size() != 0 || error_response_code.size() != 0)
            fail($sformatf("%0d read and %0d error responses were never claimed",
                           read_response_data.size(), error_response_code.size()));
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endtask

    task automatic fail(string message);
        error_count++;
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    endtask

    initial begin : error_limit
        wait (error_count >= 12);
        finish_run();
    end

    task automatic check_equal(string what, logic [31:0] actual, logic [31:0] expected);
        if (actual !== expected)
            fail($sformatf("%s is 0x%08x, expected 0x%08x", what, actual, expected));
    endtask

    task automatic figure(string name, string value);
        $display("FIGURE %s %s", name, value);
    endtask

    initial begin : watchdog
        wait (clocks_started);
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog expired in test %s", test_name));
        finish_run();
    end

    // CRC
    function automatic logic [7:0] crc8_update(logic [7:0] crc, logic [7:0] data);
        crc = crc ^ data;
        for (int i = 0; i < 8; i++)
            crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
        return crc;
    endfunction

    function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
        crc = crc ^ {data, 8'h00};
        for (int i = 0; i < 8; i++)
            crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
        return crc;
    endfunction

    function automatic byte_queue_t with_crc(byte_queue_t body);
        logic [7:0] crc = 8'h00;
        foreach (body[i])
            crc = crc8_update(crc, body[i]);
        body.push_back(crc);
        return body;
    endfunction

    // VECTORS
    logic [23:0] adc_vectors [0:WORKLOAD_PULSES*BINS-1];
    logic [31:0] result_vectors [0:WORKLOAD_FRAMES*BINS-1];
    logic [63:0] reference_words [0:4*BINS-1];
    localparam int SAMPLE_LINES = 4096;
    logic [47:0] sample_lines [0:SAMPLE_LINES-1];
    logic [23:0] sample_words [int];   // single samples of a bin, by (pulse * BINS + bin) * BIN_SAMPLES + sample
    logic [31:0] clip_vectors [0:WORKLOAD_PULSES-1];   // CLIP_COUNT of each pulse's window

    function automatic int count_lines(string path);
        int    fd;
        int    lines = 0;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        while ($fgets(line, fd) > 0)
            if (line.len() > 1)
                lines++;
        $fclose(fd);
        return lines;
    endfunction

    task automatic load_vectors(string case_name, int pulses, int frames, bit with_references);
        string path;
        int    lines;

        path = {cases_dir, "/", case_name, "/adc.hex"};
        lines = count_lines(path);
        if (lines != pulses * BINS) begin
            fail($sformatf("%s has %0d lines, expected %0d", path, lines, pulses * BINS));
            finish_run();
        end
        $readmemh(path, adc_vectors, 0, pulses * BINS - 1);

        path = {cases_dir, "/", case_name, "/results.hex"};
        lines = count_lines(path);
        if (lines != frames * BINS) begin
            fail($sformatf("%s has %0d lines, expected %0d", path, lines, frames * BINS));
            finish_run();
        end
        $readmemh(path, result_vectors, 0, frames * BINS - 1);

        path = {cases_dir, "/", case_name, "/clips.hex"};
        lines = count_lines(path);
        if (lines != pulses) begin
            fail($sformatf("%s has %0d lines, expected %0d", path, lines, pulses));
            finish_run();
        end
        $readmemh(path, clip_vectors, 0, pulses - 1);

        if (with_references) begin
            path = {cases_dir, "/", case_name, "/references.hex"};
            lines = count_lines(path);
            if (lines != 4 * BINS) begin
                fail($sformatf("%s has %0d lines, expected %0d", path, lines, 4 * BINS));
                finish_run();
            end
            $readmemh(path, reference_words);

            // Samples that differ from their bin's word, as pulse, bin, sample and word
            path = {cases_dir, "/", case_name, "/samples.hex"};
            lines = count_lines(path);
            if (lines < 1 || lines > SAMPLE_LINES) begin
                fail($sformatf("%s has %0d lines, expected 1 to %0d", path, lines, SAMPLE_LINES));
                finish_run();
            end
            $readmemh(path, sample_lines, 0, lines - 1);
            sample_words.delete();
            for (int i = 0; i < lines; i++)
                sample_words[(int'(sample_lines[i][47:40]) * BINS + int'(sample_lines[i][39:28])) * BIN_SAMPLES
                             + int'(sample_lines[i][27:24])] = sample_lines[i][23:0];
        end
    endtask

    // SWEEP CASE
    // tests/cases/sweeps: references of the designed bins (bits 75:64 bin, 63:0 the word of ref<j>, four lines a
    // bin), their scan words (bits 43:36 step, 35:24 bin, 23:0 word) and every bin's estimate of the sweep.
    localparam int SWEEP_REFERENCE_LINES = 256;
    localparam int SWEEP_SCAN_LINES      = 2048;

    logic [75:0] sweep_reference_lines [0:SWEEP_REFERENCE_LINES-1];
    int          sweep_reference_count = 0;
    logic [43:0] sweep_scan_lines [0:SWEEP_SCAN_LINES-1];
    logic [23:0] sweep_words [int];   // by step * BINS + bin
    logic [15:0] sweep_estimates [0:BINS-1];
    bit          estimate_frames [int];   // frames whose results are the estimates, the others are 0
    int          first_estimate_frame = -1;
    logic [31:0] landed_results [0:BINS-1];   // that frame's results, which the later estimate frames repeat
    bit          late_frames [int];       // frames whose bursts may start late, results twice the estimates
    bit          abandoned_frames [int];  // late frames whose results may also be 0 where the window was abandoned
    string       frame_notes [int];       // what a frame shows, printed with its mismatches
    int          window_delay_setting = WINDOW_DELAY;

    task automatic load_sweep_case();
        string path;
        int    lines;

        path = {cases_dir, "/sweeps/references.hex"};
        sweep_reference_count = count_lines(path);
        if (sweep_reference_count < 4 || sweep_reference_count > SWEEP_REFERENCE_LINES || sweep_reference_count % 4 != 0) begin
            fail($sformatf("%s has %0d lines, expected a multiple of 4 up to %0d", path, sweep_reference_count,
                           SWEEP_REFERENCE_LINES));
            finish_run();
        end
        $readmemh(path, sweep_reference_lines, 0, sweep_reference_count - 1);

        path = {cases_dir, "/sweeps/scan.hex"};
        lines = count_lines(path);
        if (lines < 1 || lines > SWEEP_SCAN_LINES) begin
            fail($sformatf("%s has %0d lines, expected 1 to %0d", path, lines, SWEEP_SCAN_LINES));
            finish_run();
        end
        $readmemh(path, sweep_scan_lines, 0, lines - 1);
        sweep_words.delete();
        for (int i = 0; i < lines; i++)
            sweep_words[int'(sweep_scan_lines[i][43:36]) * BINS + int'(sweep_scan_lines[i][35:24])] = sweep_scan_lines[i][23:0];

        path = {cases_dir, "/sweeps/estimates.hex"};
        lines = count_lines(path);
        if (lines != BINS) begin
            fail($sformatf("%s has %0d lines, expected %0d", path, lines, BINS));
            finish_run();
        end
        $readmemh(path, sweep_estimates);
    endtask

    // CLIP CASE
    // One line per window of tests/cases/clip: bits 111:108 event, 107:104 flags, 95:80 WINDOW_DELAY, 79:64 the sample
    // from which the second word is driven, 55:32 and 23:0 the first and second word.
    localparam int CLIP_WINDOW_LINES  = 512;
    localparam int CLIP_SAMPLE_LINES  = 4096;
    localparam int CLIP_ACTION_SAMPLE = 6000;   // where the bench acts on a window, as in generate.py
    localparam int CLIP_END_MARGIN    = 600;    // cycles after a window's last sample, reset_adc losses included

    localparam int CLIP_NONE        = 0;
    localparam int CLIP_ERRORS      = 1;
    localparam int CLIP_WRITE       = 2;
    localparam int CLIP_RESET_RX    = 3;
    localparam int CLIP_RESET_ADC   = 4;
    localparam int CLIP_RESET_CORE  = 5;
    localparam int CLIP_RST_N       = 6;
    localparam int CLIP_RUN_CLEARED = 7;

    localparam int CLIP_RUN_START = 1;
    localparam int CLIP_MID_CHECK = 2;
    localparam int CLIP_END_CHECK = 4;

    logic [111:0] clip_windows [0:CLIP_WINDOW_LINES-1];
    logic [63:0]  clip_sample_lines [0:CLIP_SAMPLE_LINES-1];
    logic [127:0] clip_expected [0:CLIP_WINDOW_LINES-1];   // ERRORS and CLIP_COUNT after the action, then after the end
    logic [23:0]  clip_samples [longint];
    int           clip_window_count = 0;
    bit           clip_active = 1'b0;
    int           clip_window = -1;      // window whose words are on adc_data
    longint       clip_first = 0;        // ADC word of its sample 0
    longint       clip_next_first = -1;  // ADC word of the next window's sample 0 when its trigger is due

    function automatic int clip_event(int window);
        return int'(clip_windows[window][111:108]);
    endfunction

    function automatic bit clip_flag(int window, int flag);
        return (int'(clip_windows[window][107:104]) & flag) != 0;
    endfunction

    function automatic int clip_delay(int window);
        return int'(clip_windows[window][95:80]);
    endfunction

    function automatic bit clip_ends_run(int window);
        return clip_event(window) inside {CLIP_RESET_CORE, CLIP_RST_N, CLIP_RUN_CLEARED};
    endfunction

    function automatic longint clip_key(int window, longint sample);
        return longint'(window) * 65536 + (sample & 16'hFFFF);
    endfunction

    function automatic logic [23:0] clip_word(int window, longint sample);
        if (window < 0 || window >= clip_window_count)
            return 24'h0;
        if (clip_samples.exists(clip_key(window, sample)))
            return clip_samples[clip_key(window, sample)];
        if (sample < longint'(clip_windows[window][79:64]))
            return clip_windows[window][55:32];
        return clip_windows[window][23:0];
    endfunction

    // The next window can open before its trigger is seen (WINDOW_DELAY below 5), so its words start at the
    // predicted place, together with the 16 samples before its sample 0.
    function automatic logic [23:0] clip_adc_word(longint index);
        if (clip_next_first >= 0) begin
            if (index >= clip_next_first)
                return clip_word(clip_window + 1, index - clip_next_first);
            if (index >= clip_next_first - 16 && clip_samples.exists(clip_key(clip_window + 1, index - clip_next_first)))
                return clip_samples[clip_key(clip_window + 1, index - clip_next_first)];
        end
        return clip_word(clip_window, index - clip_first);
    endfunction

    // A calibration window always clips, because its counter passes I = 0x7FF and 0x800.
    function automatic logic [31:0] errors_after_vectors(int pulses);
        int windows = 1;
        for (int pulse = 0; pulse < pulses; pulse++)
            windows += clip_vectors[pulse][13:0] != 0;
        return (windows > 255 ? 255 : windows) << 24;
    endfunction

    // ADC STREAM
    localparam int ADC_ZERO     = 0;
    localparam int ADC_COUNTER  = 1;
    localparam int ADC_PERIODIC = 2;
    localparam int ADC_VECTOR   = 3;
    localparam int ADC_RANDOM   = 4;
    localparam int ADC_CLIP     = 5;
    localparam int ADC_SWEEP    = 6;

    int     adc_mode = ADC_ZERO;
    longint adc_index = 0;             // index of the word now on adc_data
    longint adc_trigger_index = 0;     // word on adc_data when the latest trigger was seen
    longint adc_index_mid = 0;         // adc_index between core_clk edges, where it is stable
    longint window_offset = 0;         // window sample 0 minus adc_trigger_index, calibrated
    bit     vector_active = 1'b0;
    int     vector_pulse = -1;
    int     vector_pulses = 0;
    longint vector_window_first = 0;

    // The pattern repeats from every trigger, so equal bins in every pulse give results of 0. It keeps off the
    // codes -2048 and +2047, so that its windows never count in ERRORS.clipped_windows.
    function automatic logic [23:0] periodic_word(longint sample);
        logic [31:0] mix;
        logic [11:0] i;
        logic [11:0] q;
        mix = 32'(sample) * 32'h9E37_79B1;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h85EB_CA77;
        mix = mix ^ (mix >> 13);
        i = mix[11:0];
        q = mix[27:16];
        if (i == 12'h7FF || i == 12'h800)
            i[0] = !i[0];
        if (q == 12'h7FF || q == 12'h800)
            q[0] = !q[0];
        return {q, i};
    endfunction

    function automatic logic [23:0] adc_word(longint index);
        longint sample;
        int     key;
        case (adc_mode)
            ADC_COUNTER:  return 24'(index);
            ADC_PERIODIC: return periodic_word(index - adc_trigger_index);
            ADC_RANDOM:   return 24'($urandom);
            ADC_CLIP:     return clip_adc_word(index);
            ADC_SWEEP: begin
                // Scan pulses drive the designed bins' words, and every other sample is 0 after the offset.
                sample = index - vector_window_first;
                key = ((pulse_in_run % 64) / 2) * BINS + int'(sample / BIN_SAMPLES);
                if (pulse_in_run % 2 == 1 && sample >= 0 && sample < WINDOW_SAMPLES && sweep_words.exists(key))
                    return sweep_words[key];
                return {OFFSET_SETTING[27:16], OFFSET_SETTING[11:0]};
            end
            ADC_VECTOR: begin
                sample = index - vector_window_first;
                if (vector_pulse >= 0 && vector_pulse < vector_pulses && sample >= 0 && sample < WINDOW_SAMPLES) begin
                    key = vector_pulse * WINDOW_SAMPLES + int'(sample);
                    if (sample_words.exists(key))
                        return sample_words[key];
                    return adc_vectors[vector_pulse * BINS + int'(sample / BIN_SAMPLES)];
                end
                return 24'h0;
            end
            default:      return 24'h0;
        endcase
    endfunction

    // Words change on the falling edge, half a period after the adc_clk edge that launches them.
    always @(negedge adc_clk) begin
        adc_index = adc_index + 1;
        adc_data = adc_word(adc_index);
    end

    // HOST RECEIVE DRIVER
    longint rx_edge = 0;
    bit     rx_busy = 1'b0;
    real    rx_launch_ns = 1.0;

    always @(posedge host_rx_clk)
        rx_edge <= rx_edge + 1;

    // One process drives the link, so its timing code is compiled once however many tests send packets.
    nibble_queue_t link_nibbles;
    int            link_gap = 1;
    longint        link_start_cycle = 0;   // core_clk cycle at which the latest packet's first nibble was driven

    initial begin : link_driver
        forever begin
            wait (rx_busy);
            foreach (link_nibbles[i]) begin
                @(posedge host_rx_clk);
                #(rx_launch_ns);
                host_rx_valid = 1'b1;
                host_rx_data = link_nibbles[i];
                if (i == 0)
                    link_start_cycle = cycle;
            end
            @(posedge host_rx_clk);
            #(rx_launch_ns);
            host_rx_valid = 1'b0;
            host_rx_data = 4'($urandom);
            repeat (link_gap - 1)
                @(posedge host_rx_clk);
            rx_busy = 1'b0;
        end
    end

    task automatic send_nibbles(nibble_queue_t nibbles, int gap = 1);
        if (rx_busy)
            fail("two packets driven at once");
        link_nibbles = nibbles;
        link_gap = gap;
        rx_busy = 1'b1;
        wait (!rx_busy);
    endtask

    // Low nibble first, cut or padded to nibble_count when that is given
    function automatic nibble_queue_t to_nibbles(byte_queue_t bytes, int nibble_count);
        nibble_queue_t nibbles;
        foreach (bytes[i]) begin
            nibbles.push_back(bytes[i][3:0]);
            nibbles.push_back(bytes[i][7:4]);
        end
        if (nibble_count >= 0) begin
            while (nibbles.size() > nibble_count)
                void'(nibbles.pop_back());
            while (nibbles.size() < nibble_count)
                nibbles.push_back(4'($urandom));
        end
        return nibbles;
    endfunction

    task automatic send_bytes(byte_queue_t bytes, int nibble_count = -1, int gap = 1);
        send_nibbles(to_nibbles(bytes, nibble_count), gap);
    endtask

    // Drives the first nibble at the host_rx_clk edge that falls in core_clk cycle launch, which must have the
    // parity of the rx edges.
    task automatic send_bytes_at(byte_queue_t bytes, longint launch);
        do
            @(posedge host_rx_clk);
        while (cycle + 2 < launch);
        if (cycle + 2 != launch)
            fail($sformatf("no host_rx_clk edge falls in cycle %0d", launch));
        send_bytes(bytes);
    endtask

    // Returns just after rx edge number target, or at once when that edge has passed.
    task automatic wait_rx_edge(longint target);
        while (rx_edge < target) begin
            @(posedge host_rx_clk);
            #(rx_launch_ns);
        end
    endtask

    function automatic byte_queue_t write_packet(logic [7:0] address, logic [31:0] data);
        byte_queue_t body;
        body = '{CMD_WRITE, address, data[31:24], data[23:16], data[15:8], data[7:0]};
        return with_crc(body);
    endfunction

    function automatic byte_queue_t read_packet(logic [7:0] address);
        byte_queue_t body;
        body = '{CMD_READ, address};
        return with_crc(body);
    endfunction

    // 64 filler bytes after the code, so that the length modulo 64 matches the code
    function automatic byte_queue_t long_packet(logic [7:0] code, byte_queue_t tail);
        byte_queue_t body;
        body.push_back(code);
        for (int i = 0; i < 64; i++)
            body.push_back(8'(8'hC3 ^ i));
        foreach (tail[i])
            body.push_back(tail[i]);
        return with_crc(body);
    endfunction

    function automatic byte_queue_t bist_packet();
        byte_queue_t body;
        body = '{CMD_BIST};
        return with_crc(body);
    endfunction

    function automatic byte_queue_t reference_packet(int bin, logic [63:0] words [4]);
        byte_queue_t body;
        body.push_back(CMD_REFERENCE);
        body.push_back(8'(bin >> 8));
        body.push_back(8'(bin));
        for (int point = 0; point < 32; point++)
            body.push_back(words[point / 8][8 * (point % 8) +: 8]);
        return with_crc(body);
    endfunction

    // HOST TRANSMIT MONITOR
    localparam int CHECK_NONE   = 0;
    localparam int CHECK_ZERO   = 1;
    localparam int CHECK_VECTOR = 2;
    localparam int CHECK_SWEEP  = 3;

    clocking tx_cb @(posedge host_tx_clk);
        default input #1step;
        input host_tx_valid, host_tx_data;
    endclocking

    longint      tx_edge = 0;
    int          tx_bursts = 0;
    bit          tx_in_burst = 1'b0;
    int          tx_burst_length = 0;
    logic [7:0]  tx_burst [0:63];
    longint      tx_burst_start_edge = 0;
    real         tx_burst_start_time = 0.0;
    real         tx_last_byte_time = 0.0;

    int          result_check = CHECK_ZERO;
    int          vector_first_frame = 0;
    int          vector_frames = 0;
    bit          frame_active = 1'b0;
    int          frame_number = 0;
    int          frame_results = 0;
    int          frame_mismatches = 0;
    string       frame_first_mismatch = "";
    logic [15:0] frame_crc = 16'hFFFF;
    longint      frame_header_edge = 0;
    longint      frame_burst_edge = 0;   // start of the frame's latest burst
    int          frames_done = 0;
    int          expected_frame_number = 0;
    bit          frame_number_known = 1'b0;
    real         frame_end_time [int];
    real         frame_start_time [int];   // host_tx_clk edge that samples the header's first byte
    int          frame_zero_results [int];

    logic [7:0]  read_response_address [$];
    logic [31:0] read_response_data [$];
    real         read_response_time = 0.0;   // start of the latest read response
    logic [7:0]  error_response_code [$];
    logic [7:0]  error_response_error [$];

    task automatic monitor_flush();
        tx_in_burst = 1'b0;
        frame_active = 1'b0;
    endtask

    function automatic logic [31:0] expected_result(int number, int bin);
        if (result_check == CHECK_VECTOR && number >= vector_first_frame && number < vector_first_frame + vector_frames)
            return result_vectors[(number - vector_first_frame) * BINS + bin];
        if (result_check == CHECK_SWEEP && estimate_frames.exists(number))
            return number == first_estimate_frame ? 32'(signed'(sweep_estimates[bin])) : landed_results[bin];
        if (result_check == CHECK_SWEEP && late_frames.exists(number))
            return landed_results[bin] << 1;
        return 32'h0;
    endfunction

    task automatic frame_header();
        frame_number = {tx_burst[2], tx_burst[3]};
        if (frame_number_known && frame_number != expected_frame_number)
            fail($sformatf("frame number %0d, expected %0d", frame_number, expected_frame_number));
        expected_frame_number = frame_number;
        frame_number_known = 1'b1;
        frame_active = 1'b1;
        frame_results = 0;
        frame_mismatches = 0;
        frame_header_edge = tx_burst_start_edge;
        frame_burst_edge = tx_burst_start_edge;
        frame_start_time[frame_number] = tx_burst_start_time;
        frame_zero_results[frame_number] = 0;
        frame_crc = 16'hFFFF;
        for (int i = 0; i < 4; i++)
            frame_crc = crc16_update(frame_crc, tx_burst[i]);
    endtask

    task automatic frame_result();
        logic [31:0] result;
        logic [31:0] expected;
        if (late_frames.exists(frame_number)) begin
            if (tx_burst_start_edge < frame_burst_edge + FRAME_SPACING)
                fail($sformatf("frame %0d result %0d burst starts %0d cycles after the previous burst", frame_number,
                               frame_results, tx_burst_start_edge - frame_burst_edge));
        end else if (tx_burst_start_edge != frame_header_edge + FRAME_SPACING * (frame_results + 1))
            fail($sformatf("frame %0d result %0d burst starts %0d cycles after the header, expected %0d",
                           frame_number, frame_results, tx_burst_start_edge - frame_header_edge,
                           FRAME_SPACING * (frame_results + 1)));
        frame_burst_edge = tx_burst_start_edge;
        result = {tx_burst[0], tx_burst[1], tx_burst[2], tx_burst[3]};
        for (int i = 0; i < 4; i++)
            frame_crc = crc16_update(frame_crc, tx_burst[i]);
        expected = expected_result(frame_number, frame_results);
        if (result === 32'h0)
            frame_zero_results[frame_number]++;
        if (result_check == CHECK_SWEEP && frame_number == first_estimate_frame)
            landed_results[frame_results] = result;
        if (result_check != CHECK_NONE && result !== expected
                && !(abandoned_frames.exists(frame_number) && result === 32'h0)) begin
            if (frame_mismatches == 0)
                frame_first_mismatch = $sformatf("bin %0d is 0x%08x, expected 0x%08x", frame_results, result, expected);
            frame_mismatches++;
        end
        frame_results++;
    endtask

    task automatic frame_trailer();
        if (late_frames.exists(frame_number) ? tx_burst_start_edge < frame_burst_edge + FRAME_SPACING
                                             : tx_burst_start_edge != frame_header_edge + FRAME_SPACING * (BINS + 1))
            fail($sformatf("frame %0d trailer starts %0d cycles after the header", frame_number,
                           tx_burst_start_edge - frame_header_edge));
        if ({tx_burst[0], tx_burst[1]} !== frame_crc)
            fail($sformatf("frame %0d trailer 0x%04x, expected CRC 0x%04x", frame_number,
                           {tx_burst[0], tx_burst[1]}, frame_crc));
        if (frame_mismatches != 0)
            fail($sformatf("frame %0d%s: %0d results differ, first %s", frame_number,
                           frame_notes.exists(frame_number) ? {" (", frame_notes[frame_number], ")"} : "",
                           frame_mismatches, frame_first_mismatch));
        frame_end_time[frame_number] = tx_last_byte_time;
        frame_active = 1'b0;
        frames_done++;
        expected_frame_number = frame_number + 1;
    endtask

    task automatic response_burst();
        logic [15:0] crc = 16'hFFFF;
        int          length = tx_burst_length;
        for (int i = 0; i < length - 2; i++)
            crc = crc16_update(crc, tx_burst[i]);
        if ({tx_burst[length - 2], tx_burst[length - 1]} !== crc) begin
            fail($sformatf("response with code 0x%02x has CRC 0x%04x, expected 0x%04x", tx_burst[1],
                           {tx_burst[length - 2], tx_burst[length - 1]}, crc));
            return;
        end
        if (tx_burst[1] == 8'h02) begin
            read_response_address.push_back(tx_burst[2]);
            read_response_data.push_back({tx_burst[3], tx_burst[4], tx_burst[5], tx_burst[6]});
            read_response_time = tx_burst_start_time;
        end else begin
            error_response_code.push_back(tx_burst[2]);
            error_response_error.push_back(tx_burst[3]);
        end
    endtask

    task automatic handle_burst();
        if (frame_active) begin
            if (frame_results < BINS && tx_burst_length == 4)
                frame_result();
            else if (frame_results == BINS && tx_burst_length == 2)
                frame_trailer();
            else if (reset_window)
                frame_active = 1'b0;
            else begin
                fail($sformatf("burst of %0d bytes inside frame %0d after %0d results", tx_burst_length,
                               frame_number, frame_results));
                frame_active = 1'b0;
            end
        end else if (tx_burst_length == 4 && tx_burst[0] == 8'hA5 && tx_burst[1] == 8'h01)
            frame_header();
        else if (tx_burst_length == 9 && tx_burst[0] == 8'hA5 && tx_burst[1] == 8'h02)
            response_burst();
        else if (tx_burst_length == 6 && tx_burst[0] == 8'hA5 && tx_burst[1] == 8'h03)
            response_burst();
        else
            fail($sformatf("unexpected burst of %0d bytes starting 0x%02x 0x%02x", tx_burst_length,
                           tx_burst[0], tx_burst[1]));
    endtask

    always @(tx_cb) begin
        tx_edge = tx_edge + 1;
        if (tx_cb.host_tx_valid === 1'b1) begin
            if (!tx_in_burst) begin
                tx_bursts++;
                tx_in_burst = 1'b1;
                tx_burst_length = 0;
                tx_burst_start_edge = tx_edge;
                tx_burst_start_time = $realtime;
            end
            if (tx_burst_length < 64)
                tx_burst[tx_burst_length] = tx_cb.host_tx_data;
            tx_burst_length++;
            tx_last_byte_time = $realtime;
        end else if (tx_in_burst) begin
            tx_in_burst = 1'b0;
            if (checks_armed)
                handle_burst();
        end
    end

    // host_tx_clk stops while the core is in reset, which also ends any frame or burst under way.
    longint tx_edge_at_fall = 0;
    int     tx_stopped_cycles = 0;
    int     tx_last_stop_cycles = 0;
    int     tx_restarts = 0;

    always @(negedge core_clk) begin
        adc_index_mid = adc_index;
        if (tx_edge == tx_edge_at_fall && !test_mode) begin
            tx_stopped_cycles++;
            if (checks_armed && host_tx_valid !== 1'b0)
                fail("host_tx_valid is high while host_tx_clk is stopped");
            monitor_flush();
        end else if (tx_stopped_cycles > 0) begin
            tx_last_stop_cycles = tx_stopped_cycles;
            tx_stopped_cycles = 0;
            tx_restarts++;
            frame_number_known = chip_reset_pending;
            expected_frame_number = 0;
            chip_reset_pending = 1'b0;
        end
        tx_edge_at_fall = tx_edge;
    end

    // CORE-SIDE PIN CHECKS
    clocking core_cb @(posedge core_clk);
        default input #1step;
        input laser_trig, laser_step, status, host_tx_valid;
    endclocking

    int     expected_period = MIN_PERIOD;
    int     pulse_in_run = -1;
    bit     spacing_known = 1'b0;
    longint last_trigger_cycle = 0;
    int     trigger_count = 0;
    int     trigger_high_cycles = 0;
    real    run_trigger_time [$];
    longint run_trigger_adc_index [$];
    real    last_trigger_time = 0.0;
    logic [6:0] laser_before = '0;
    bit     phase_before = 1'b0;
    bit     phase_stalled = 1'b0;      // status[3] missed a toggle in the cycle before, already reported
    logic   running_before = 1'b0;
    longint running_fall_cycle = 0;   // cycle in which status[0] reads 0 after reading 1
    logic   valid_before = 1'b0;
    longint valid_rise_cycle = 0;     // cycle in which host_tx_valid reads 1 after reading 0
    int     laser_hold = 100;
    real    phase_toggle_time [$];     // status[3] edges in test mode

    task automatic clip_trigger(longint trigger_index);
        longint first;
        clip_window++;
        first = trigger_index + window_offset + clip_delay(clip_window) - WINDOW_DELAY;
        if (clip_next_first >= 0 && first != clip_next_first)
            fail($sformatf("clip window %0d opened at ADC word %0d, predicted %0d", clip_window, first, clip_next_first));
        clip_first = first;
        clip_next_first = -1;
        if (!clip_ends_run(clip_window) && clip_window + 1 < clip_window_count && !clip_flag(clip_window + 1, CLIP_RUN_START))
            clip_next_first = trigger_index + expected_period + window_offset + clip_delay(clip_window + 1) - WINDOW_DELAY;
    endtask

    function automatic logic [5:0] step_code(int pulse);
        int index = pulse % 64;
        if (index % 2 == 0)
            return 6'h00;
        return 6'h20 | 6'(index / 2);
    endfunction

    always @(core_cb) begin
        logic [6:0] laser_now;
        bit         phase_now;
        cycle = cycle + 1;
        laser_now = {core_cb.laser_trig, core_cb.laser_step};
        phase_now = core_cb.status[3];

        if (checks_armed && test_mode) begin
            if (core_cb.laser_trig !== 1'b0 || core_cb.host_tx_valid !== 1'b0)
                fail("laser_trig or host_tx_valid is high in test mode");
            if (phase_now != phase_before)
                phase_toggle_time.push_back($realtime - period_ns);
        end

        if (checks_armed && !test_mode) begin
            if (!rst_n_window) begin
                laser_phase_toggles: assert (phase_now != phase_before || phase_stalled)
                else fail("status[3] stopped toggling");
            end
            phase_stalled = phase_now == phase_before;

            if (laser_now !== laser_before) begin
                if (!(rst_n_window && laser_now == '0)) begin
                    laser_multicycle: assert (phase_now && !phase_before && laser_hold >= 2)
                    else fail($sformatf("laser outputs changed to 0x%02x where status[3] did not rise (held %0d cycles)",
                                        laser_now, laser_hold));
                end
                laser_hold = 1;
            end else if (laser_hold < 100)
                laser_hold++;

            if (core_cb.laser_trig && !laser_before[6]) begin
                trigger_count++;
                pulse_in_run++;
                trigger_high_cycles = 1;
                last_trigger_time = $realtime - period_ns;
                run_trigger_time.push_back(last_trigger_time);
                run_trigger_adc_index.push_back(adc_index_mid);
                adc_trigger_index = adc_index_mid;
                if (vector_active) begin
                    vector_pulse++;
                    vector_window_first = adc_index_mid + window_offset + window_delay_setting - WINDOW_DELAY;
                end
                if (clip_active)
                    clip_trigger(adc_index_mid);
                if (spacing_known && cycle - last_trigger_cycle != expected_period)
                    fail($sformatf("laser_trig came %0d cycles after the previous one, expected %0d",
                                   cycle - last_trigger_cycle, expected_period));
                if (core_cb.laser_step !== step_code(pulse_in_run))
                    fail($sformatf("pulse %0d has laser_step 0x%02x, expected 0x%02x", pulse_in_run,
                                   core_cb.laser_step, step_code(pulse_in_run)));
                last_trigger_cycle = cycle;
                spacing_known = 1'b1;
            end else if (core_cb.laser_trig)
                trigger_high_cycles++;
            else if (laser_before[6]) begin
                if (trigger_high_cycles != 2 && !rst_n_window)
                    fail($sformatf("laser_trig was high for %0d cycles", trigger_high_cycles));
                if (core_cb.status[0] !== 1'b1 && !reset_window)
                    fail("status[0] is low during a pulse");
            end
        end

        if (running_before === 1'b1 && core_cb.status[0] === 1'b0)
            running_fall_cycle = cycle;
        if (valid_before === 1'b0 && core_cb.host_tx_valid === 1'b1)
            valid_rise_cycle = cycle;
        running_before = core_cb.status[0];
        valid_before = core_cb.host_tx_valid;
        laser_before = laser_now;
        phase_before = phase_now;
    end

    // OUTPUT EDGES
    // In zero-delay simulation an asynchronous clear lands in the time step of the clock edge that set it off, so
    // it shows only as a pin that changes twice in one step, or as a change event that leaves the pin where it was.
    // Each bit is watched alone, because the bits of a bus may settle one after the other within a step.
    localparam int WATCHED_BITS = 17;
    localparam int HOST_BITS    = 9;    // host_tx_valid and host_tx_data, the low bits below

    wire [WATCHED_BITS-1:0] watched_outputs = {status[3], laser_trig, laser_step, host_tx_valid, host_tx_data};

    function automatic string watched_name(int index);
        if (index == 16)
            return "status[3]";
        if (index == 15)
            return "laser_trig";
        if (index >= HOST_BITS)
            return $sformatf("laser_step[%0d]", index - HOST_BITS);
        if (index == 8)
            return "host_tx_valid";
        return $sformatf("host_tx_data[%0d]", index);
    endfunction

    for (genvar index = 0; index < WATCHED_BITS; index++) begin : gen_output_watch
        logic last_value = 1'bx;
        real  last_change = -1.0;

        always @(watched_outputs[index]) begin
            if (checks_armed && !test_mode && !rst_n_window) begin
                output_single_change: assert (watched_outputs[index] !== last_value && $realtime != last_change)
                else fail($sformatf("%s pulsed within one time step", watched_name(index)));
                if (index < HOST_BITS) begin
                    host_output_on_edge: assert ($realtime == core_rise_time)
                    else fail($sformatf("%s changed away from a core_clk rising edge", watched_name(index)));
                end
            end
            last_value = watched_outputs[index];
            last_change = $realtime;
        end
    end

    // WAITS
    task automatic wait_cycles(int count);
        repeat (count)
            @(posedge core_clk);
    endtask

    task automatic wait_trigger_of(int pulse, int timeout_cycles);
        longint deadline = cycle + timeout_cycles;
        while (pulse_in_run < pulse && cycle <= deadline)
            @(posedge core_clk);
        if (pulse_in_run < pulse)
            fail($sformatf("pulse %0d never started", pulse));
    endtask

    task automatic wait_frames(int count, int timeout_cycles);
        longint deadline = cycle + timeout_cycles;
        while (frames_done < count && cycle <= deadline)
            @(posedge core_clk);
        if (frames_done < count)
            fail($sformatf("only %0d of %0d frames arrived", frames_done, count));
    endtask

    task automatic wait_mid_frame(int results);
        longint deadline = cycle + 2 * MIN_PERIOD;
        while (!(frame_active && frame_results >= results) && cycle <= deadline)
            @(posedge core_clk);
        if (!frame_active)
            fail("no frame under way");
    endtask

    task automatic wait_pin(int index, bit value, int timeout_cycles, string what);
        longint deadline = cycle + timeout_cycles;
        while (status[index] !== value && cycle <= deadline)
            @(posedge core_clk);
        if (status[index] !== value)
            fail($sformatf("status[%0d] never became %0d (%s)", index, value, what));
    endtask

    // REGISTER ACCESS
    task automatic reg_write(logic [7:0] address, logic [31:0] data, int gap = 1);
        send_bytes(write_packet(address, data), -1, gap);
    endtask

    task automatic await_read(int timeout_cycles, output bit answered, output logic [7:0] address,
                              output logic [31:0] data);
        longint deadline = cycle + timeout_cycles;
        answered = 1'b0;
        address = '0;
        data = '0;
        while (read_response_data.size() == 0 && cycle <= deadline)
            @(posedge core_clk);
        if (read_response_data.size() != 0) begin
            answered = 1'b1;
            address = read_response_address.pop_front();
            data = read_response_data.pop_front();
        end
    endtask

    // Reads go through one process too, which waits for rx edge read_edge first when that is set.
    bit          read_busy = 1'b0;
    logic [7:0]  read_address = '0;
    longint      read_edge = 0;
    int          read_timeout = 0;
    bit          read_answered = 1'b0;
    logic [31:0] read_data = '0;
    bit          read_compare = 1'b0;
    logic [31:0] read_expected = '0;
    string       read_name = "";

    initial begin : register_reader
        logic [7:0] answered_address;
        forever begin
            wait (read_busy);
            if (read_response_data.size() != 0) begin
                fail("a read response arrived that was never requested");
                read_response_data.delete();
                read_response_address.delete();
            end
            wait_rx_edge(read_edge);
            send_bytes(read_packet(read_address));
            await_read(read_timeout, read_answered, answered_address, read_data);
            if (read_answered && answered_address != read_address)
                fail($sformatf("read of 0x%02x answered for address 0x%02x", read_address, answered_address));
            if (read_compare) begin
                if (!read_answered)
                    fail($sformatf("no response to the read of %s", read_name));
                else
                    check_equal(read_name, read_data, read_expected);
            end
            read_compare = 1'b0;
            read_busy = 1'b0;
        end
    end

    task automatic start_read(logic [7:0] address, longint first_edge, int timeout_cycles);
        read_address = address;
        read_edge = first_edge;
        read_timeout = timeout_cycles;
        read_busy = 1'b1;
        wait (!read_busy);
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] data, input int timeout_cycles = 20000);
        start_read(address, 0, timeout_cycles);
        data = read_data;
        if (!read_answered)
            fail($sformatf("no response to the read of register 0x%02x", address));
    endtask

    task automatic expect_reg(logic [7:0] address, logic [31:0] expected, string name);
        read_compare = 1'b1;
        read_expected = expected;
        read_name = name;
        start_read(address, 0, 20000);
    endtask

    task automatic expect_no_response(int cycles, string what);
        wait_cycles(cycles);
        if (read_response_data.size() != 0 || error_response_code.size() != 0) begin
            fail($sformatf("unexpected response after %s", what));
            read_response_data.delete();
            read_response_address.delete();
            error_response_code.delete();
            error_response_error.delete();
        end
    endtask

    task automatic expect_error_response(logic [7:0] code, int timeout_cycles);
        longint deadline = cycle + timeout_cycles;
        while (error_response_code.size() == 0 && cycle <= deadline)
            @(posedge core_clk);
        if (error_response_code.size() == 0) begin
            fail($sformatf("no error response to command 0x%02x", code));
            return;
        end
        check_equal("error response command", 32'(error_response_code.pop_front()), 32'(code));
        check_equal("error response code", 32'(error_response_error.pop_front()), 32'h01);
    endtask

    // Sends a read whose valid rises after rx edge target and reports whether it was answered.
    task automatic probe_read(longint target, logic [7:0] address, output bit answered, output logic [31:0] data);
        start_read(address, target - 1, 400);
        answered = read_answered;
        data = read_data;
    endtask

    // RESETS
    task automatic clear_run_tracking();
        pulse_in_run = -1;
        spacing_known = 1'b0;
        run_trigger_time.delete();
        run_trigger_adc_index.delete();
    endtask

    task automatic after_reset_bookkeeping();
        monitor_flush();
        clear_run_tracking();
        read_response_data.delete();
        read_response_address.delete();
        error_response_code.delete();
        error_response_error.delete();
        expected_frame_number = 0;
        frame_number_known = 1'b1;
        chip_reset_pending = 1'b1;
        expected_period = MIN_PERIOD;
    endtask

    task automatic end_reset_window(int cycles);
        fork
            begin
                wait_cycles(cycles);
                reset_window = 1'b0;
                rst_n_window = 1'b0;
            end
        join_none
    endtask

    // Holds rst_n low for length cycles from now and returns at the release.
    task automatic pulse_rst_n(int length_cycles);
        reset_window = 1'b1;
        rst_n_window = 1'b1;
        rst_n = 1'b0;
        #(length_cycles * period_ns);
        rst_n = 1'b1;
        reset_release_time = $realtime;
        reset_release_rx_edge = rx_edge;
        after_reset_bookkeeping();
        checks_armed = 1'b1;
        end_reset_window(8);
    endtask

    task automatic chip_reset();
        @(posedge core_clk);
        #(0.4 * period_ns);
        pulse_rst_n(16);
    endtask

    task automatic expect_reset_values(string after);
        logic [31:0] value;
        expect_reg(REG_ID, CHIP_ID, {"ID after ", after});
        expect_reg(REG_CONTROL, 32'h0, {"CONTROL after ", after});
        expect_reg(REG_STATUS, STATUS_IDLE, {"STATUS after ", after});
        expect_reg(REG_PULSE_PERIOD, MIN_PERIOD, {"PULSE_PERIOD after ", after});
        expect_reg(REG_WINDOW_DELAY, WINDOW_DELAY, {"WINDOW_DELAY after ", after});
        expect_reg(REG_OFFSET, 32'h0, {"OFFSET after ", after});
        expect_reg(REG_FILTER, DEFAULT_FILTER, {"FILTER after ", after});
        expect_reg(REG_ERRORS, 32'h0, {"ERRORS after ", after});
        expect_reg(REG_BIST_RESULT, 32'h0, {"BIST_RESULT after ", after});
        expect_reg(REG_SWEEP, 32'h0, {"SWEEP after ", after});
        expect_reg(REG_CORR_CYCLES, 32'h0, {"CORR_CYCLES after ", after});
        expect_reg(REG_ESTIMATE_LATENCY, 32'h0, {"ESTIMATE_LATENCY after ", after});
        expect_reg(REG_WINDOW_SAMPLE, 32'h0, {"WINDOW_SAMPLE after ", after});
        expect_reg(REG_CLIP_COUNT, 32'h0, {"CLIP_COUNT after ", after});
        if (status[2:0] !== 3'b100)
            fail($sformatf("status pins are %04b after %s, expected idle only", status, after));
    endtask

    task automatic power_up();
        adc_mode = ADC_PERIODIC;
        wait_cycles(20);
        chip_reset();
        wait_cycles(20);
        expect_reset_values("reset");
    endtask

    // CLOCK FAULTS
    task automatic stop_adc_clock(int cycles);
        @(negedge adc_clk);
        adc_clock_stopped = 1'b1;
        #(cycles * period_ns);
        adc_clock_stopped = 1'b0;
    endtask

    task automatic park_core_clock(int cycles);
        @(negedge core_clk);
        core_clock_parked = 1'b1;
        #(cycles * period_ns);
        core_clock_parked = 1'b0;
        @(posedge core_clk);
    endtask

    // SEQUENCER CONTROL
    task automatic start_run();
        wait_pin(PIN_RUNNING, 1'b0, 20000, "sequencer stopped before a new run");
        clear_run_tracking();
        reg_write(REG_CONTROL, CONTROL_RUN);
    endtask

    task automatic stop_run_and_drain(int frames_expected);
        reg_write(REG_CONTROL, 32'h0);
        wait_pin(PIN_RUNNING, 1'b0, 2 * MIN_PERIOD, "sequencer stops");
        wait_frames(frames_expected, 40000);
        wait_pin(PIN_IDLE, 1'b1, 40000, "chip drains");
    endtask

    task automatic configure(logic [31:0] filter);
        reg_write(REG_OFFSET, OFFSET_SETTING);
        reg_write(REG_FILTER, filter);
        reg_write(REG_WINDOW_DELAY, WINDOW_DELAY);
        reg_write(REG_PULSE_PERIOD, MIN_PERIOD);
        expect_reg(REG_OFFSET, OFFSET_SETTING, "OFFSET");
        expect_reg(REG_FILTER, filter, "FILTER");
        expect_reg(REG_WINDOW_DELAY, WINDOW_DELAY, "WINDOW_DELAY");
        expect_reg(REG_PULSE_PERIOD, MIN_PERIOD, "PULSE_PERIOD");
    endtask

    // Runs one pulse with a counter on adc_data and learns which word became window sample 0.
    task automatic calibrate_window(output longint offset);
        logic [31:0] value;
        logic [23:0] difference;
        int          frames_before = frames_done;
        adc_mode = ADC_COUNTER;
        start_run();
        wait_trigger_of(0, 1000);
        reg_write(REG_CONTROL, 32'h0);
        wait_frames(frames_before + 1, 30000);
        wait_pin(PIN_RUNNING, 1'b0, MIN_PERIOD, "sequencer stops after the calibration pulse");
        reg_read(REG_WINDOW_SAMPLE, value);
        difference = value[23:0] - 24'(run_trigger_adc_index[0]);
        offset = longint'(difference);
        if (offset < WINDOW_DELAY - 32 || offset > WINDOW_DELAY + 32)
            fail($sformatf("window sample 0 is word %0d after the trigger, far from WINDOW_DELAY", offset));
    endtask

    task automatic run_bist(bit send_start, output int cycles_taken);
        logic [31:0] value;
        longint      start = cycle;
        if (send_start)
            send_bytes(bist_packet());
        value = 32'h0;
        for (int poll = 0; poll < 400 && !value[ST_BIST_DONE]; poll++) begin
            wait_cycles(200);
            reg_read(REG_STATUS, value);
        end
        cycles_taken = int'(cycle - start);
        if (!value[ST_BIST_DONE])
            fail("BIST never finished");
        if (!value[ST_BIST_PASS] || value[ST_BIST_BUSY])
            fail($sformatf("STATUS after BIST is 0x%08x", value));
        expect_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT");
    endtask

    // WORKLOAD
    task automatic load_references();
        logic [63:0] words [4];
        for (int bin = 0; bin < BINS; bin++) begin
            for (int j = 0; j < 4; j++)
                words[j] = reference_words[4 * bin + j];
            send_bytes(reference_packet(bin, words));
        end
    endtask

    task automatic test_workload();
        logic [31:0] value;
        logic [31:0] corr_cycles;
        logic [31:0] latency;
        int          bist_cycles;
        int          frames_before;
        real         start_ns;
        real         end_ns;

        watchdog_ns = 1_500_000.0 * period_ns;
        load_vectors("workload", WORKLOAD_PULSES, WORKLOAD_FRAMES, 1'b1);
        power_up();

        run_bist(1'b1, bist_cycles);
        load_references();
        configure(FILTER_NO_SHIFT);
        calibrate_window(window_offset);

        // Vector run
        frames_before = frames_done;
        result_check = CHECK_VECTOR;
        vector_first_frame = expected_frame_number;
        vector_frames = WORKLOAD_FRAMES;
        vector_pulse = -1;
        vector_pulses = WORKLOAD_PULSES;
        vector_active = 1'b1;
        adc_mode = ADC_VECTOR;
        start_run();

        wait_trigger_of(WORKLOAD_PULSES - 2, (WORKLOAD_PULSES + 1) * MIN_PERIOD);
        wait_cycles(200);
        reg_write(REG_FILTER, FILTER_SHIFT);
        wait_trigger_of(WORKLOAD_PULSES - 1, 2 * MIN_PERIOD);
        reg_write(REG_CONTROL, 32'h0);
        wait_frames(frames_before + WORKLOAD_FRAMES, 3 * MIN_PERIOD);
        wait_pin(PIN_RUNNING, 1'b0, MIN_PERIOD, "sequencer stops after pulse 66");

        reg_read(REG_CORR_CYCLES, corr_cycles);
        reg_read(REG_ESTIMATE_LATENCY, latency);
        reg_read(REG_SWEEP, value);
        check_equal("SWEEP sweeps started", {16'h0, value[15:0]}, 32'd3);
        wait_pin(PIN_IDLE, 1'b1, 2000, "idle after the workload");
        expect_reg(REG_ERRORS, errors_after_vectors(WORKLOAD_PULSES), "ERRORS after the workload");
        expect_reg(REG_CLIP_COUNT, clip_vectors[WORKLOAD_PULSES - 1], "CLIP_COUNT after the workload");
        reg_read(REG_STATUS, value);
        check_equal("STATUS after the workload", value, STATUS_IDLE | 32'h0C0);

        // 1,023 bin times of 512 / LANES cycles, LANES 16 or 32. Bin 1023's estimate lands before pulse 64 reads
        // that bin at 32 lanes and after it at 16, so the latency is one or three pulse periods.
        if (corr_cycles !== 32'd1023 * 32'd32 && corr_cycles !== 32'd1023 * 32'd16)
            fail($sformatf("CORR_CYCLES is %0d, not 1,023 bin times of 32 or 16 cycles", corr_cycles));
        check_equal("ESTIMATE_LATENCY after pulse 66", latency,
                    corr_cycles === 32'd1023 * 32'd16 ? 32'(MIN_PERIOD) : 32'(3 * MIN_PERIOD));
        if (corr_cycles % 1023 == 0)
            figure("correlator_cycles_per_bin", $sformatf("%0d", corr_cycles / 1023));
        else
            figure("correlator_cycles_per_bin", $sformatf("%0.3f", real'(corr_cycles) / 1023.0));
        figure("estimate_latency_cycles", $sformatf("%0d", latency));

        // The functional peak runs from the correlator's first bin in pulse 63 to the trailer of pulse 62's frame.
        start_ns = run_trigger_time[63] + real'(window_offset + BIN_SAMPLES) * period_ns;
        end_ns = frame_end_time[vector_first_frame + 31];
        if (end_ns <= start_ns)
            fail($sformatf("pulse 62's frame ends at %0.1f ns, before the correlator starts at %0.1f ns", end_ns, start_ns));
        figure("peak_window_start_ns", $sformatf("%0.1f", start_ns));
        figure("peak_window_end_ns", $sformatf("%0.1f", end_ns));
        figure("bist_cycles", $sformatf("%0d", bist_cycles));
        figure("window_offset_samples", $sformatf("%0d", window_offset));
    endtask

    // The ramp runs at WINDOW_DELAY 2047, so the last pulse's frame goes on about 6,200 cycles past the pulse's end.
    // run is cleared in that pulse, WINDOW_DELAY set to 0, and run set again as soon as the sequencer stops. A first
    // trigger that did not wait for the frame would put the new results into outbuf ahead of it from about result 858.
    localparam int RAMP_DELAY           = 2047;
    localparam int RESTART_CLEAR_LAUNCH = 2245;   // decoded about 2,280 cycles after the trigger

    task automatic test_phase_ramp();
        int     frames_before;
        int     ramp_last_frame;
        longint stop_cycle;

        watchdog_ns = 200_000.0 * period_ns;
        load_vectors("phase_ramp", RAMP_PULSES, RAMP_FRAMES, 1'b0);
        power_up();
        configure(FILTER_NO_SHIFT);
        calibrate_window(window_offset);

        frames_before = frames_done;
        result_check = CHECK_VECTOR;
        vector_first_frame = expected_frame_number;
        vector_frames = RAMP_FRAMES;
        vector_pulse = -1;
        vector_pulses = RAMP_PULSES;
        vector_active = 1'b1;
        adc_mode = ADC_VECTOR;
        reg_write(REG_WINDOW_DELAY, RAMP_DELAY);
        window_delay_setting = RAMP_DELAY;
        start_run();
        wait_trigger_of(RAMP_PULSES - 1, (RAMP_PULSES + 1) * MIN_PERIOD);

        // Restart after the last ramp pulse
        ramp_last_frame = vector_first_frame + RAMP_FRAMES - 1;
        frame_notes[ramp_last_frame] = "last ramp pulse, run set again when it ended";
        send_bytes_at(write_packet(REG_CONTROL, 32'h0), rx_cycle(last_trigger_cycle + RESTART_CLEAR_LAUNCH));
        reg_write(REG_WINDOW_DELAY, 32'h0);
        window_delay_setting = 0;
        start_run();
        stop_cycle = running_fall_cycle;
        wait_trigger_of(0, 2 * MIN_PERIOD);
        figure("restart_trigger_after_stop_cycles", $sformatf("%0d", last_trigger_cycle - stop_cycle));

        // The host samples the trailer's last byte on the edge after its launch, and the trigger may rise on that edge.
        if (pulse_in_run >= 0) begin
            if (!frame_end_time.exists(ramp_last_frame) || run_trigger_time[0] < frame_end_time[ramp_last_frame])
                fail($sformatf("the new run's first trigger came %0d cycles after the stop, before the trailer of frame %0d (%0d results out)",
                               last_trigger_cycle - stop_cycle, ramp_last_frame, frame_results));
            else
                figure("restart_trigger_after_trailer_cycles",
                       $sformatf("%0.0f", (run_trigger_time[0] - frame_end_time[ramp_last_frame]) / period_ns + 1.0));
        end

        // The new run's single pulse initializes every bin, so its frame is all 0.
        reg_write(REG_CONTROL, 32'h0);
        wait_frames(frames_before + RAMP_FRAMES + 1, 3 * MIN_PERIOD);
        wait_pin(PIN_IDLE, 1'b1, 2000, "idle after the phase ramp");
        expect_reg(REG_ERRORS, errors_after_vectors(RAMP_PULSES), "ERRORS after the phase ramp");
        expect_reg(REG_CLIP_COUNT, clip_vectors[RAMP_PULSES - 1], "CLIP_COUNT after the phase ramp");
        if (frames_done != frames_before + RAMP_FRAMES + 1)
            fail($sformatf("%0d frames arrived in the phase ramp, expected %0d", frames_done - frames_before, RAMP_FRAMES + 1));
    endtask

    // ADC RESET
    // STATUS with the sequencer stopped and one FIFO flag, or none when flag is negative
    task automatic expect_fifo_flags(int flag, string after);
        logic [31:0] value;
        logic [31:0] expected;
        expected = STATUS_IDLE;
        if (flag >= 0)
            expected |= 32'h1 << flag;
        reg_read(REG_STATUS, value);
        check_equal({"STATUS after ", after}, value, expected);
        if (status[PIN_ERROR] !== (flag >= 0))
            fail($sformatf("status[1] is %b after %s", status[PIN_ERROR], after));
    endtask

    task automatic test_reset_adc();
        logic [31:0] value;
        longint      offset;
        int          frames_before;

        watchdog_ns = 200_000.0 * period_ns;
        power_up();
        configure(FILTER_NO_SHIFT);
        calibrate_window(offset);

        // Busy bit while the stream runs and the sequencer is stopped
        adc_mode = ADC_PERIODIC;
        reg_write(REG_CONTROL, RESET_ADC);
        reg_read(REG_STATUS, value);
        if (!value[ST_ADC_RESET_BUSY])
            fail($sformatf("STATUS right after reset_adc is 0x%08x, adc_reset_busy clear", value));
        wait_cycles(100);
        reg_read(REG_STATUS, value);
        check_equal("STATUS after the ADC reset", value, STATUS_IDLE);
        expect_reg(REG_CONTROL, 32'h0, "CONTROL after reset_adc");

        // FIFO flags: a stopped adc_clk empties the FIFO, a parked core_clk fills it
        stop_adc_clock(20);
        wait_cycles(10);
        expect_fifo_flags(ST_FIFO_UNDERFLOW, "adc_clk stopped for 20 cycles");
        reg_write(REG_CONTROL, RESET_RX);
        wait_cycles(100);
        expect_fifo_flags(ST_FIFO_UNDERFLOW, "reset_rx");
        reg_write(REG_CONTROL, RESET_ADC);
        wait_cycles(100);
        expect_fifo_flags(-1, "reset_adc");

        park_core_clock(20);
        wait_cycles(10);
        expect_fifo_flags(ST_FIFO_OVERFLOW, "core_clk parked for 20 cycles");
        reset_window = 1'b1;
        reg_write(REG_CONTROL, RESET_CORE);
        wait_cycles(100);
        monitor_flush();
        frame_number_known = 1'b0;
        end_reset_window(8);
        wait_cycles(10);
        expect_fifo_flags(-1, "reset_core");

        // Reset in the middle of scan pulse 1's window, after which phase pulse 2 must match phase pulse 0
        frames_before = frames_done;
        start_run();
        wait_trigger_of(1, 2 * MIN_PERIOD);
        wait_cycles(2000);
        reg_write(REG_CONTROL, CONTROL_RUN | RESET_ADC);
        wait_trigger_of(2, 2 * MIN_PERIOD);
        reg_write(REG_CONTROL, 32'h0);
        wait_cycles(300);
        reg_read(REG_WINDOW_SAMPLE, value);
        check_equal("WINDOW_SAMPLE of the first window after reset_adc", value, {8'h0, periodic_word(offset)});
        wait_frames(frames_before + 2, 3 * MIN_PERIOD);
        wait_pin(PIN_IDLE, 1'b1, 2000, "idle after the run");

        reg_read(REG_STATUS, value);
        check_equal("STATUS after the run with reset_adc", value, STATUS_IDLE);
        if (status[1] !== 1'b0)
            fail("status[1] reports an error after reset_adc");
        expect_reg(REG_OFFSET, OFFSET_SETTING, "OFFSET after reset_adc");
        expect_reg(REG_FILTER, FILTER_NO_SHIFT, "FILTER after reset_adc");
        expect_reg(REG_WINDOW_DELAY, WINDOW_DELAY, "WINDOW_DELAY after reset_adc");
        expect_reg(REG_ERRORS, 32'h0100_0000, "ERRORS after reset_adc, the calibration window clipped");
        figure("window_offset_samples", $sformatf("%0d", offset));
    endtask

    // RECEIVER RESET
    localparam logic [31:0] SCRATCH_OFFSET = 32'h0ABC_0123;
    localparam logic [31:0] SCRATCH_FILTER = 32'h0123_0005;

    task automatic write_scratch_registers();
        reg_write(REG_OFFSET, SCRATCH_OFFSET);
        reg_write(REG_FILTER, SCRATCH_FILTER);
        reg_write(REG_WINDOW_DELAY, 32'd100);
        reg_write(REG_PULSE_PERIOD, 32'd12290);
    endtask

    task automatic expect_scratch_registers(string after);
        expect_reg(REG_OFFSET, SCRATCH_OFFSET, {"OFFSET after ", after});
        expect_reg(REG_FILTER, SCRATCH_FILTER, {"FILTER after ", after});
        expect_reg(REG_WINDOW_DELAY, 32'd100, {"WINDOW_DELAY after ", after});
        expect_reg(REG_PULSE_PERIOD, 32'd12290, {"PULSE_PERIOD after ", after});
    endtask

    // Finds the first rx cycle after a soft reset write at which a new packet is taken.
    task automatic scan_first_packet(logic [31:0] control, int limit, output int first);
        bit          answered;
        logic [31:0] value;
        bit          seen = 1'b0;
        longint      write_end;
        first = -1;
        for (int delay = 0; delay <= limit; delay++) begin
            reg_write(REG_CONTROL, control);
            write_end = rx_edge;
            probe_read(write_end + 1 + delay, REG_ID, answered, value);
            if (answered) begin
                check_equal("ID read after a soft reset", value, CHIP_ID);
                if (!seen)
                    first = delay;
                seen = 1'b1;
            end else if (seen)
                fail($sformatf("a packet %0d rx cycles after the reset write was dropped, one at %0d was taken", delay, first));
            wait_cycles(100);
        end
        if (!seen)
            fail($sformatf("no packet within %0d rx cycles of the reset write was taken", limit));
    endtask

    task automatic test_reset_rx();
        int          first;
        bit          answered;
        logic [31:0] value;
        longint      write_end;

        watchdog_ns = 200_000.0 * period_ns;
        power_up();
        write_scratch_registers();

        scan_first_packet(RESET_RX, 40, first);
        figure("rx_reset_first_packet_rx_cycles", $sformatf("%0d", first + 1));
        expect_reg(REG_ERRORS, 32'h0, "ERRORS after packets cut by reset_rx");

        // A write under way through the reset is dropped whole and the next packet is taken
        if (first >= 3) begin
            reg_write(REG_CONTROL, RESET_RX);
            write_end = rx_edge;
            send_bytes(write_packet(REG_OFFSET, 32'h0555_0555), first - 1, 1);
            probe_read(write_end + 1 + first, REG_OFFSET, answered, value);
            if (!answered)
                fail("the packet in the first rx cycle after the receiver reset was dropped");
            else
                check_equal("OFFSET after a write cut by reset_rx", value, SCRATCH_OFFSET);
            wait_cycles(100);
        end else
            fail($sformatf("the receiver takes a packet %0d rx cycles after its reset write", first + 1));

        reg_read(REG_STATUS, value);
        check_equal("STATUS after reset_rx", value, STATUS_IDLE);
        expect_reg(REG_CONTROL, 32'h0, "CONTROL after reset_rx");
        expect_scratch_registers("reset_rx");
        expect_reg(REG_ERRORS, 32'h0, "ERRORS after reset_rx");
    endtask

    // CORE RESET
    // reset_core in the middle of a phase pulse's bins: returns the core_clk cycles from the write's
    // end until status[2] shows idle.
    task automatic core_reset_while_busy(output int cycles_to_idle);
        start_run();
        wait_trigger_of(0, 1000);
        wait_cycles(400);
        if (core_cb.status[2] !== 1'b0)
            fail("status[2] shows idle in the middle of a phase pulse");
        reset_window = 1'b1;
        reg_write(REG_CONTROL, CONTROL_RUN | RESET_CORE);
        cycles_to_idle = 0;
        while (core_cb.status[2] !== 1'b1 && cycles_to_idle < 200) begin
            @(core_cb);
            cycles_to_idle++;
        end
        wait_cycles(100);
        if (tx_in_burst)
            fail("a burst went on after reset_core");
        monitor_flush();
        frame_number_known = 1'b0;
        end_reset_window(8);
        clear_run_tracking();
        wait_pin(PIN_RUNNING, 1'b0, 100, "run cleared by reset_core");
    endtask

    // rst_n released in either phase of host_rx_clk, so that the laser phase takes both of its relations to the
    // rx edges at which packets start
    task automatic aligned_chip_reset(int parity);
        @(posedge host_rx_clk);
        #((0.9 + parity) * period_ns);
        pulse_rst_n(16);
    endtask

    // Writes reset_core with its first nibble in cycle launch and returns the cycle in which status[0] reads 0.
    // The write's E0 comes 30 cycles after its first nibble and its decode at most 8 edges later, so the laser
    // outputs, within 4 cycles of the decode, and the host link, 3 cycles after it, must be low 42 cycles on.
    task automatic core_reset_at(longint launch, output longint fall);
        reset_window = 1'b1;
        fork
            send_bytes_at(write_packet(REG_CONTROL, RESET_CORE), launch);
            begin
                longint deadline = launch + 400;
                while (running_fall_cycle < launch && cycle < deadline)
                    @(posedge core_clk);
            end
            begin
                do
                    @(negedge core_clk);
                while (cycle < launch + 42);
                if (laser_trig !== 1'b0 || laser_step !== 6'h00 || host_tx_valid !== 1'b0)
                    fail($sformatf("laser outputs %b 0x%02x and host_tx_valid %b 42 cycles after a reset_core write started",
                                   laser_trig, laser_step, host_tx_valid));
            end
        join
        fall = running_fall_cycle;
        if (fall < launch)
            fail("status[0] stayed high after reset_core");

        wait_cycles(100);
        if (laser_trig !== 1'b0 || laser_step !== 6'h00 || host_tx_valid !== 1'b0)
            fail($sformatf("laser outputs %b 0x%02x and host_tx_valid %b 100 cycles after reset_core", laser_trig,
                           laser_step, host_tx_valid));
        monitor_flush();
        frame_number_known = 1'b0;
        end_reset_window(8);
        clear_run_tracking();
        wait_cycles(10);
    endtask

    // The nearest cycle from target on that has the parity of the rx edges
    function automatic longint rx_cycle(longint target);
        return target + (target - link_start_cycle) % 2;
    endfunction

    // Runs to the first scan pulse and writes reset_core in it, timed from latency (first nibble to the fall of
    // status[0]). With offsets empty the reset is aimed at an edge on which host_tx_valid rises for a result of
    // frame 0, or at the next edge where this phase cannot reach it. Otherwise status[0] is made to fall at the
    // lowest offset from the pulse's trigger that is in offsets and that this phase can reach. Returns the offset
    // reached.
    task automatic core_reset_in_scan_pulse(int parity, logic [7:0] offsets, longint latency, output int reached);
        longint trigger;
        longint launch;
        longint fall;

        aligned_chip_reset(parity);
        wait_cycles(20);
        start_run();
        wait_trigger_of(0, 1000);
        trigger = last_trigger_cycle + MIN_PERIOD;
        if (offsets == 8'h00) begin
            wait_trigger_of(1, MIN_PERIOD + 100);
            wait_cycles(1000);
            launch = rx_cycle(valid_rise_cycle + 4 * FRAME_SPACING + 1 - latency);
        end else begin
            launch = trigger + 8 - latency;
            for (int offset = 7; offset >= 0; offset--)
                if (offsets[offset] && rx_cycle(trigger + offset - latency) == trigger + offset - latency)
                    launch = trigger + offset - latency;
        end
        core_reset_at(launch, fall);
        reached = fall - trigger < 8 ? int'(fall - trigger) : -1;
    endtask

    task automatic test_reset_core();
        logic [31:0] value;
        int          first;
        int          restarts;
        int          triggers;
        int          bursts;
        int          frames_before;

        watchdog_ns = 300_000.0 * period_ns;
        power_up();
        write_scratch_registers();
        expected_period = 12290;
        adc_mode = ADC_PERIODIC;

        // Reset in the middle of a frame while running
        start_run();
        wait_trigger_of(0, 1000);
        wait_mid_frame(200);
        restarts = tx_restarts;
        reset_window = 1'b1;
        reg_write(REG_CONTROL, CONTROL_RUN | RESET_CORE);

        // The frame must stop within the write's decode and the reset pulse
        wait_cycles(60);
        bursts = tx_bursts;
        wait_cycles(100);
        if (tx_bursts != bursts || tx_in_burst)
            fail("the frame went on after reset_core");
        if (tx_restarts != restarts && tx_last_stop_cycles < 16)
            fail($sformatf("host_tx_clk stopped for only %0d cycles in the core reset", tx_last_stop_cycles));
        monitor_flush();
        frame_number_known = 1'b0;
        end_reset_window(8);
        clear_run_tracking();

        // Registers kept, run cleared, no more pulses or frames
        triggers = trigger_count;
        wait_cycles(20);
        reg_read(REG_CONTROL, value);
        check_equal("CONTROL after reset_core", value, 32'h0);
        reg_read(REG_STATUS, value);
        check_equal("STATUS after reset_core", value, STATUS_IDLE);
        bursts = tx_bursts;
        expect_no_response(MIN_PERIOD + 200, "reset_core stopped the run");
        if (trigger_count != triggers || tx_bursts != bursts)
            fail("pulses or bursts continued after reset_core cleared run");
        expect_scratch_registers("reset_core");
        reg_write(REG_PULSE_PERIOD, MIN_PERIOD);
        expect_reg(REG_ERRORS, 32'h0, "ERRORS after reset_core");

        // First packet after the release, with the sequencer stopped
        reset_window = 1'b1;
        scan_first_packet(RESET_CORE, 40, first);
        end_reset_window(8);
        figure("core_reset_first_packet_rx_cycles", $sformatf("%0d", first + 1));

        // The datapath holds no work after the reset, so idle follows at a fixed time whatever fusion was
        // doing; WINDOW_DELAY moves the bins through all ten cycles of a bin time.
        begin
            int          delays [10];
            bit          differ = 1'b0;
            for (int shift = 0; shift < 10; shift++) begin
                reg_write(REG_WINDOW_DELAY, 32'(100 + shift));
                core_reset_while_busy(delays[shift]);
            end
            foreach (delays[i])
                differ |= delays[i] != delays[0];
            if (differ || delays[0] >= 200)
                fail($sformatf("status[2] rose %p cycles after reset_core with WINDOW_DELAY 100 to 109", delays));
            reg_write(REG_WINDOW_DELAY, 32'd100);
            expect_reg(REG_ERRORS, 32'h0, "ERRORS after the resets during phase pulses");
        end

        // reset_core in the first scan pulse, from both phases of the laser against the rx edges. The latency is
        // measured in a phase pulse first. The write clears run two cycles before the reset acts, so a write
        // that would make status[0] fall less than 3 cycles after the trigger stops the sequencer before it.
        begin
            longint     latency;
            longint     fall;
            int         reached;
            logic [7:0] left = 8'b0111_1000;

            aligned_chip_reset(0);
            wait_cycles(20);
            start_run();
            wait_trigger_of(0, 1000);
            core_reset_at(rx_cycle(cycle + 200), fall);
            latency = fall - link_start_cycle;

            for (int parity = 0; parity < 2; parity++) begin
                core_reset_in_scan_pulse(parity, 8'h00, latency, reached);
                repeat (2) begin
                    core_reset_in_scan_pulse(parity, left, latency, reached);
                    if (reached >= 0)
                        left[reached] = 1'b0;
                end
            end
            if (left != 8'h00)
                fail($sformatf("no reset_core made status[0] fall at the offsets %b from laser_trig", left));
            chip_reset();
            wait_cycles(20);
        end

        // A new run after the reset gives whole frames again
        frames_before = frames_done;
        expected_period = MIN_PERIOD;
        start_run();
        wait_trigger_of(2, 3 * MIN_PERIOD);
        stop_run_and_drain(frames_before + 2);
        expect_reg(REG_ERRORS, 32'h0, "ERRORS after the run following reset_core");
    endtask

    // CHIP RESET
    task automatic expect_alive_after_release(string after, bit full);
        bit          answered;
        logic [31:0] value;
        probe_read(reset_release_rx_edge + 1 + rx_first_edge, REG_ID, answered, value);
        if (!answered)
            fail($sformatf("the read in the first rx cycle allowed after %s was dropped", after));
        else
            check_equal({"ID after ", after}, value, CHIP_ID);
        if (full)
            expect_reset_values(after);
        else begin
            expect_reg(REG_STATUS, STATUS_IDLE, {"STATUS after ", after});
            expect_reg(REG_OFFSET, 32'h0, {"OFFSET after ", after});
            expect_reg(REG_CONTROL, 32'h0, {"CONTROL after ", after});
            expect_reg(REG_ERRORS, 32'h0, {"ERRORS after ", after});
            expect_reg(REG_CLIP_COUNT, 32'h0, {"CLIP_COUNT after ", after});
        end
    endtask

    // A read received while core_clk is parked and answered once it resumes. With reset_in_park set, rst_n goes
    // low for 16 running cycles first and is released during the park. Returns the core_clk cycles from the
    // first edge after the park to the start of the response.
    localparam int PARK_CYCLES = 60;

    task automatic parked_read(bit reset_in_park, output int latency);
        bit          answered;
        logic [7:0]  address;
        logic [31:0] value;
        real         resumed;

        latency = -1;
        if (reset_in_park) begin
            @(posedge core_clk);
            #(0.4 * period_ns);
            reset_window = 1'b1;
            rst_n_window = 1'b1;
            rst_n = 1'b0;
            wait_cycles(16);
        end

        @(negedge core_clk);
        core_clock_parked = 1'b1;
        fork
            begin
                // Resume a quarter period after a falling tick of the clock loop, so that the next tick rises.
                #((PARK_CYCLES + 0.25) * period_ns);
                core_clock_parked = 1'b0;
            end
            begin
                if (reset_in_park) begin
                    #(period_ns);
                    rst_n = 1'b1;
                    reset_release_time = $realtime;
                    reset_release_rx_edge = rx_edge;
                    after_reset_bookkeeping();
                    end_reset_window(8);
                end
                wait_rx_edge(rx_edge + 6);
                send_bytes(read_packet(REG_ID));
                if (!core_clock_parked)
                    fail("core_clk resumed before the parked read was sent");
            end
        join

        @(posedge core_clk);
        resumed = $realtime;
        await_read(400, answered, address, value);
        if (!answered) begin
            fail($sformatf("the read sent while core_clk was parked (reset %0d) was dropped", reset_in_park));
            return;
        end
        check_equal("ID read while core_clk was parked", value, CHIP_ID);
        latency = edges_between(resumed, read_response_time);
    endtask

    task automatic test_reset_chip();
        bit          answered;
        logic [31:0] value;
        int          first;
        int          latency_running;
        int          latency_released;
        longint      offset_before;
        longint      offset_after;

        watchdog_ns = 300_000.0 * period_ns;

        // Random start
        adc_mode = ADC_RANDOM;
        for (int i = 0; i < 100; i++) begin
            @(posedge host_rx_clk);
            #(rx_launch_ns);
            host_rx_valid = 1'($urandom);
            host_rx_data = 4'($urandom);
            scan_en = 1'($urandom);
            scan_in = 8'($urandom);
        end
        host_rx_valid = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h00;

        // First packet allowed after rst_n
        first = -1;
        for (int delay = 0; delay <= 6 && first < 0; delay++) begin
            @(posedge core_clk);
            #(0.4 * period_ns);
            pulse_rst_n(16);
            probe_read(reset_release_rx_edge + 1 + delay, REG_ID, answered, value);
            if (answered) begin
                first = delay;
                check_equal("ID after rst_n", value, CHIP_ID);
            end
            wait_cycles(50);
        end
        if (first < 0)
            fail("no read within 6 rx cycles of the rst_n release was answered");
        else
            rx_first_edge = first;
        figure("reset_first_packet_rx_cycles", $sformatf("%0d", first + 1));
        expect_reset_values("rst_n");
        adc_mode = ADC_PERIODIC;

        // With the soft resets in flight
        for (int lag = 0; lag <= 24; lag += 6) begin
            reg_write(REG_OFFSET, SCRATCH_OFFSET);
            reset_window = 1'b1;
            reg_write(REG_CONTROL, RESET_ADC | RESET_RX | RESET_CORE);
            wait_cycles(lag);
            #(0.4 * period_ns);
            pulse_rst_n(16);
            expect_alive_after_release($sformatf("rst_n %0d cycles after the soft resets", lag), 1'b1);
        end

        // Across every nibble and crossing of a register write
        for (int point = 0; point < 48; point++) begin
            fork
                send_bytes(write_packet(REG_OFFSET, SCRATCH_OFFSET));
                begin
                    @(posedge host_rx_clk);
                    wait_cycles(point);
                    #(0.4 * period_ns);
                    pulse_rst_n(16);
                end
            join
            expect_alive_after_release($sformatf("rst_n %0d cycles into a write", point), 1'b0);
        end

        // Across the ADC stream
        offset_before = 0;
        calibrate_window(offset_before);
        for (int point = 0; point < 32; point++) begin
            @(posedge adc_clk);
            wait_cycles(point / 2);
            #((point % 2 == 0 ? 0.1 : 0.6) * period_ns);
            pulse_rst_n(16);
            expect_alive_after_release($sformatf("rst_n at ADC point %0d", point), 1'b0);
        end
        calibrate_window(offset_after);
        check_equal("window offset after rst_n across the ADC stream", 32'(offset_after), 32'(offset_before));

        // In a window's last bin time
        // The window closes about 6 cycles after its last sample reaches the core and its last bin leaves the
        // phase engines about 19 cycles later; rst_n falls 2, 9 and 16 cycles into that gap.
        for (int lag = 2; lag <= 16; lag += 7) begin
            start_run();
            wait_trigger_of(0, 1000);
            reg_write(REG_CONTROL, 32'h0);
            #(run_trigger_time[0] + real'(offset_after + WINDOW_SAMPLES + 6 + lag) * period_ns - $realtime);
            pulse_rst_n(16);
            expect_alive_after_release($sformatf("rst_n %0d cycles after a window closed", lag), 1'b0);
        end
        reg_read(REG_STATUS, value);
        check_equal("STATUS after the ADC stream resets", value, STATUS_IDLE);

        // Release with core_clk parked
        // A read that waits in the packet FIFO while core_clk is parked is answered two cycles later when
        // rst_n was released during the park, because the FIFO's read side then leaves reset through its
        // two-stage synchronizer first. Both parks overflow the ADC FIFO, so a plain reset follows.
        parked_read(1'b0, latency_running);
        parked_read(1'b1, latency_released);
        if (latency_running < 0 || latency_released != latency_running + 2)
            fail($sformatf("a read parked across the rst_n release is answered %0d cycles after core_clk resumes, one parked outside reset %0d",
                           latency_released, latency_running));
        figure("parked_read_cycles", $sformatf("%0d", latency_running));
        figure("parked_reset_read_cycles", $sformatf("%0d", latency_released));
        chip_reset();
        expect_alive_after_release("rst_n after the parked reads", 1'b0);
    endtask

    // PACKET ERRORS
    localparam logic [7:0] UNKNOWN_EXTRA [6] = '{8'h0E, 8'h3F, 8'h7F, 8'hC8, 8'hF0, 8'hFF};
    task automatic expect_errors(int bad_packets, int rejected, int dropped_reads, string after);
        expect_reg(REG_ERRORS, {8'h0, 8'(dropped_reads), 8'(rejected), 8'(bad_packets)}, {"ERRORS after ", after});
    endtask

    // Every unknown address one bit away from a known one, and a few more, reads 0.
    task automatic expect_unknown_addresses();
        bit     tried [int];
        logic [7:0] address;
        for (int known = 0; known <= int'(REG_CLIP_COUNT); known++)
            for (int k = 0; k < 8; k++) begin
                address = 8'(known) ^ (8'h01 << k);
                if (address > REG_CLIP_COUNT && !tried.exists(int'(address))) begin
                    tried[int'(address)] = 1'b1;
                    expect_reg(address, 32'h0, $sformatf("unknown address 0x%02x", address));
                end
            end
        foreach (UNKNOWN_EXTRA[i])
            if (!tried.exists(int'(UNKNOWN_EXTRA[i])))
                expect_reg(UNKNOWN_EXTRA[i], 32'h0, $sformatf("unknown address 0x%02x", UNKNOWN_EXTRA[i]));
    endtask

    task automatic test_packets();
        byte_queue_t packet;
        byte_queue_t no_bytes;
        logic [31:0] value;
        int          bad = 0;

        watchdog_ns = 200_000.0 * period_ns;
        power_up();

        // Field widths, read-only and unknown addresses
        reg_write(REG_PULSE_PERIOD, 32'hFFFF_FFFF);
        expect_reg(REG_PULSE_PERIOD, 32'h0000_FFFF, "PULSE_PERIOD field");
        reg_write(REG_PULSE_PERIOD, 32'd100);
        expect_reg(REG_PULSE_PERIOD, 32'd100, "PULSE_PERIOD below the minimum");
        reg_write(REG_WINDOW_DELAY, 32'hFFFF_FFFF);
        expect_reg(REG_WINDOW_DELAY, 32'h0000_07FF, "WINDOW_DELAY field");
        reg_write(REG_OFFSET, 32'hFFFF_FFFF);
        expect_reg(REG_OFFSET, 32'h0FFF_0FFF, "OFFSET fields");
        reg_write(REG_FILTER, 32'hFFFF_FFFF);
        expect_reg(REG_FILTER, 32'hFFFF_000F, "FILTER fields");
        reg_write(REG_CONTROL, 32'hFFFF_F8FE);
        expect_reg(REG_CONTROL, 32'h0, "CONTROL reserved bits");
        reg_write(REG_ID, 32'h1234_5678);
        expect_reg(REG_ID, CHIP_ID, "ID after a write");
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_write(REG_SWEEP, 32'hFFFF_FFFF);
        reg_write(REG_WINDOW_SAMPLE, 32'hFFFF_FFFF);
        reg_write(REG_CLIP_COUNT, 32'hFFFF_FFFF);
        reg_write(8'hFF, 32'hFFFF_FFFF);
        expect_unknown_addresses();
        expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after writes to read-only registers");
        expect_reg(REG_SWEEP, 32'h0, "SWEEP after a write");
        expect_reg(REG_WINDOW_SAMPLE, 32'h0, "WINDOW_SAMPLE after a write");
        expect_reg(REG_CLIP_COUNT, 32'h0, "CLIP_COUNT after a write");
        reg_write(REG_WINDOW_DELAY, WINDOW_DELAY);
        reg_write(REG_FILTER, DEFAULT_FILTER);
        reg_write(REG_OFFSET, SCRATCH_OFFSET);
        expect_errors(0, 0, 0, "good packets");
        if (status[1] !== 1'b0)
            fail("status[1] is set with no error recorded");

        // Truncated
        send_bytes(write_packet(REG_OFFSET, 32'h0), 10);
        bad++;
        expect_errors(bad, 0, 0, "a truncated packet");
        if (status[1] !== 1'b1)
            fail("status[1] is clear with a bad packet counted");

        // Bad CRC
        packet = write_packet(REG_OFFSET, 32'h0);
        packet[6] = packet[6] ^ 8'h01;
        send_bytes(packet);
        bad++;
        expect_errors(bad, 0, 0, "a bad CRC");
        packet = read_packet(REG_ID);
        packet[2] = packet[2] ^ 8'h80;
        send_bytes(packet);
        bad++;
        expect_no_response(200, "a read with a bad CRC");
        expect_errors(bad, 0, 0, "a read with a bad CRC");

        // Odd nibble counts
        send_bytes(write_packet(REG_OFFSET, 32'h0), 13);
        bad++;
        send_bytes(write_packet(REG_OFFSET, 32'h0), 15);
        bad++;
        send_bytes(read_packet(REG_ID), 1);
        bad++;
        expect_no_response(200, "odd packets");
        expect_errors(bad, 0, 0, "odd nibble counts");

        // Unknown codes
        send_bytes(with_crc('{8'h07}));
        bad++;
        send_bytes(with_crc('{8'h00, REG_OFFSET, 8'h00, 8'h00, 8'h00, 8'h00}));
        bad++;
        send_bytes(with_crc('{8'h81, REG_OFFSET, 8'h00, 8'h00, 8'h00, 8'h00}));
        bad++;
        expect_no_response(200, "unknown codes");
        expect_errors(bad, 0, 0, "unknown codes");

        // Lengths that do not match the code
        send_bytes(with_crc('{CMD_READ, REG_ID, 8'h00}));
        bad++;
        send_bytes(with_crc('{CMD_WRITE, REG_OFFSET, 8'h00, 8'h00, 8'h00}));
        bad++;
        send_bytes(with_crc('{CMD_WRITE, REG_OFFSET, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}));
        bad++;
        send_bytes(with_crc('{CMD_BIST, 8'h00}));
        bad++;
        send_bytes(with_crc('{CMD_REFERENCE, 8'h00, 8'h00}));
        bad++;
        send_bytes(long_packet(CMD_WRITE, '{REG_OFFSET, 8'h00, 8'h00, 8'h00, 8'h00}));
        bad++;
        send_bytes(long_packet(CMD_READ, '{REG_ID}));
        bad++;
        send_bytes(long_packet(CMD_BIST, no_bytes));
        bad++;
        expect_no_response(200, "wrong lengths");
        expect_errors(bad, 0, 0, "wrong lengths");
        expect_reg(REG_OFFSET, SCRATCH_OFFSET, "OFFSET after the bad packets");
        reg_read(REG_STATUS, value);
        check_equal("STATUS after the bad packets", value, STATUS_IDLE);

        // Reset in the middle of a packet
        reg_write(REG_CONTROL, RESET_RX);
        send_bytes(write_packet(REG_OFFSET, 32'h0));
        wait_cycles(100);
        expect_reg(REG_OFFSET, SCRATCH_OFFSET, "OFFSET after a write cut by reset_rx");
        expect_errors(bad, 0, 0, "a packet cut by reset_rx");

        // ERRORS write clears, and the counts saturate
        reg_write(REG_ERRORS, 32'h0000_0001);
        expect_errors(0, 0, 0, "an ERRORS write");
        wait_cycles(4);
        if (status[1] !== 1'b0)
            fail("status[1] stays set after ERRORS was cleared");
        for (int i = 0; i < 260; i++)
            send_nibbles('{4'h2});
        expect_errors(255, 0, 0, "260 one-nibble packets");
        reg_write(REG_ERRORS, 32'h0);
        expect_errors(0, 0, 0, "the second ERRORS write");

        // Read flood during a frame
        adc_mode = ADC_PERIODIC;
        reg_write(REG_PULSE_PERIOD, MIN_PERIOD);
        start_run();
        wait_trigger_of(0, 1000);
        wait_mid_frame(10);
        send_bytes(read_packet(REG_PULSE_PERIOD));
        send_bytes(read_packet(REG_ID));
        send_bytes(read_packet(REG_OFFSET));
        send_bytes(read_packet(REG_FILTER));
        reg_write(REG_CONTROL, 32'h0);
        send_bytes(read_packet(REG_WINDOW_DELAY));
        begin
            bit          answered;
            logic [7:0]  address;
            await_read(20000, answered, address, value);
            if (!answered)
                fail("the first read of the flood was never answered");
            else begin
                check_equal("address of the flood's answer", 32'(address), 32'(REG_PULSE_PERIOD));
                check_equal("PULSE_PERIOD in the flood's answer", value, MIN_PERIOD);
            end
            if (frame_active || frames_done == 0)
                fail("the read response left before the frame's trailer");
        end
        expect_no_response(200, "the read flood");
        expect_errors(0, 0, 4, "the read flood");
        wait_pin(PIN_RUNNING, 1'b0, 2 * MIN_PERIOD, "sequencer stops");
        wait_pin(PIN_IDLE, 1'b1, 20000, "idle after the flood");
        reg_write(REG_ERRORS, 32'h0);
        expect_errors(0, 0, 0, "clearing the flood counts");
    endtask

    // BUSY REJECTION
    task automatic test_busy();
        logic [63:0] words [4];
        logic [31:0] value;
        bit          answered;
        logic [7:0]  address;

        watchdog_ns = 200_000.0 * period_ns;
        power_up();
        adc_mode = ADC_PERIODIC;
        for (int j = 0; j < 4; j++)
            words[j] = {8{8'($urandom)}};

        // The period's bit 0 is ignored
        reg_write(REG_PULSE_PERIOD, 32'd12291);
        expected_period = 12290;
        start_run();
        wait_trigger_of(1, 2 * MIN_PERIOD);
        wait_frames(1, MIN_PERIOD);
        wait_cycles(200);

        // Rejected with the reply path free
        send_bytes(reference_packet(5, words));
        expect_error_response(CMD_REFERENCE, 500);
        send_bytes(bist_packet());
        expect_error_response(CMD_BIST, 500);
        expect_errors(0, 2, 0, "two rejected commands");
        reg_read(REG_STATUS, value);
        check_equal("STATUS while running", value, 32'h001);
        expect_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after a rejected BIST start");

        // Rejected during a frame: one error response waits, the second is only counted
        wait_trigger_of(2, 2 * MIN_PERIOD);
        wait_mid_frame(10);
        send_bytes(reference_packet(6, words));
        send_bytes(bist_packet());
        send_bytes(read_packet(REG_SWEEP));
        reg_write(REG_CONTROL, 32'h0);
        wait_frames(frames_done + 1, 2 * MIN_PERIOD);
        wait_cycles(100);
        expect_error_response(CMD_REFERENCE, 0);
        await_read(0, answered, address, value);
        if (!answered)
            fail("the read during the frame was not answered after it");
        else begin
            check_equal("SWEEP address", 32'(address), 32'(REG_SWEEP));
            check_equal("SWEEP while running", value & 32'hFFFF, 32'h1);
        end
        expect_no_response(200, "the rejected commands");
        expect_errors(0, 4, 0, "four rejected commands");

        wait_pin(PIN_RUNNING, 1'b0, 2 * MIN_PERIOD, "sequencer stops");
        wait_pin(PIN_IDLE, 1'b1, 20000, "idle after the run");
        reg_read(REG_STATUS, value);
        check_equal("STATUS after the rejected BIST starts", value, STATUS_IDLE);

        // Accepted once idle
        send_bytes(reference_packet(5, words));
        expect_no_response(300, "a reference load while idle");
        expect_errors(0, 4, 0, "a reference load while idle");
    endtask

    // MEMORY BIST
    task automatic test_bist();
        logic [31:0] value;
        int          bist_cycles;
        real         last_busy_time;
        int          triggers;
        int          polls;
        int          frames_before;

        watchdog_ns = 200_000.0 * period_ns;
        power_up();
        adc_mode = ADC_PERIODIC;

        send_bytes(bist_packet());
        reg_read(REG_STATUS, value);
        if (!value[ST_BIST_BUSY] || value[ST_BIST_DONE] || value[ST_BIST_PASS])
            fail($sformatf("STATUS during BIST is 0x%08x", value));
        run_bist(1'b0, bist_cycles);
        figure("bist_cycles", $sformatf("%0d", bist_cycles));
        reg_read(REG_STATUS, value);
        check_equal("STATUS after BIST", value, STATUS_IDLE | 32'h0C0);

        // Second BIST with run written while it is busy
        reg_write(REG_PULSE_PERIOD, 32'd100);
        send_bytes(bist_packet());
        reg_read(REG_STATUS, value);
        if (!value[ST_BIST_BUSY] || value[ST_BIST_DONE] || value[ST_BIST_PASS])
            fail($sformatf("STATUS after the second BIST start is 0x%08x", value));
        frames_before = frames_done;
        triggers = trigger_count;
        clear_run_tracking();
        reg_write(REG_CONTROL, CONTROL_RUN);
        last_busy_time = 0.0;
        polls = 0;
        while (value[ST_BIST_BUSY] && polls < 2000) begin
            real sent = $realtime;
            reg_read(REG_STATUS, value);
            if (value[ST_BIST_BUSY])
                last_busy_time = sent;
            polls++;
        end
        if (last_busy_time == 0.0)
            fail("BIST ended before run was written, so the hold-off went untested");
        if (!value[ST_BIST_DONE] || !value[ST_BIST_PASS])
            fail($sformatf("STATUS after the second BIST is 0x%08x", value));
        wait_trigger_of(0, 2000);
        if (run_trigger_time.size() == 0 || run_trigger_time[0] < last_busy_time)
            fail("a pulse started while BIST was busy");
        expect_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after the second BIST");

        // Pulses follow at the minimum period although PULSE_PERIOD reads 100
        wait_trigger_of(2, 3 * MIN_PERIOD);
        stop_run_and_drain(frames_before + 2);
        expect_reg(REG_PULSE_PERIOD, 32'd100, "PULSE_PERIOD below the minimum");
        reg_read(REG_STATUS, value);
        check_equal("STATUS after the run", value, STATUS_IDLE | 32'h0C0);
    endtask

    // SCAN SHIFT AND CAPTURE
    task automatic park_and_set_test_mode(bit value);
        @(negedge core_clk);
        core_clock_parked = 1'b1;
        if (!value)
            checks_armed = 1'b0;
        #(2.0 * period_ns);
        test_mode = value;
        #(2.0 * period_ns);
        core_clock_parked = 1'b0;
        @(posedge core_clk);
    endtask

    function automatic int edges_between(real from_time, real to_time);
        return int'($floor((to_time - from_time) / period_ns + 0.5));
    endfunction

    // The RTL ties scan_out low, so a change in test mode means the design has scan chains.
    int scan_out_changes = 0;

    always @(scan_out)
        if (checks_armed && test_mode)
            scan_out_changes++;

    // status[3] is the sequencer's laser phase, so it shows the pulses of the sequencer's scan group. Its pulse
    // comes LATE_PHASES cycles before the end of each round.
    localparam int SEQUENCER_GROUP = 1;
    localparam int LATE_PHASES     = 3 - SEQUENCER_GROUP;

    // Shifts a toggling pattern for rounds of four cycles, then checks the sequencer group's pulses on status[3].
    // Every chain holds the toggling pattern once 700 rounds have passed, so the power window of
    // the shift workload starts there and ends with the last round.
    localparam int SHIFT_WINDOW_FIRST_ROUND = 700;

    task automatic shift_and_capture(int rounds, bit record_window = 1'b0);
        real rise_edge;
        real fall_edge;
        int  fall_index;
        int  phase;
        int  last_shift;
        int  final_window;
        int  index;
        int  toggles [$];

        phase_toggle_time.delete();
        @(posedge core_clk);
        rise_edge = $realtime;
        #(0.3 * period_ns);
        scan_en = 1'b1;
        for (int round = 0; round < rounds + 4; round++) begin
            @(negedge core_clk);
            if (record_window && round == SHIFT_WINDOW_FIRST_ROUND)
                figure("shift_window_start_ns", $sformatf("%0.1f", $realtime));
            if (record_window && round == rounds)
                figure("shift_window_end_ns", $sformatf("%0.1f", $realtime));
            scan_in = scan_in ^ 8'hFF;
            repeat (3)
                @(negedge core_clk);
        end
        @(posedge core_clk);
        fall_edge = $realtime;
        #(0.3 * period_ns);
        scan_en = 1'b0;
        wait_cycles(40);

        fall_index = edges_between(rise_edge, fall_edge);
        foreach (phase_toggle_time[i])
            toggles.push_back(edges_between(rise_edge, phase_toggle_time[i]));
        if (toggles.size() < 3) begin
            fail($sformatf("status[3] toggled only %0d times in shift and capture", toggles.size()));
            return;
        end

        // Shift: one pulse per round on a fixed phase, none in the settle
        phase = toggles[toggles.size() - 3] % 4;
        final_window = 0;
        for (int i = 0; i < toggles.size() - 2; i++) begin
            if (toggles[i] < 5 + SEQUENCER_GROUP)
                fail($sformatf("group %0d pulsed %0d cycles after scan_en rose, inside the settle", SEQUENCER_GROUP,
                               toggles[i]));
            if (toggles[i] % 4 != phase)
                fail($sformatf("group %0d pulsed at cycle %0d, off its phase %0d", SEQUENCER_GROUP, toggles[i], phase));
            if (toggles[i] > fall_index - 256 && toggles[i] <= fall_index)
                final_window++;
        end
        if (final_window != 64)
            fail($sformatf("group %0d pulsed %0d times in the last 64 rounds of shift", SEQUENCER_GROUP, final_window));

        // The round completes, four settle cycles pass, then exactly two capture pulses
        last_shift = toggles[toggles.size() - 3];
        if (last_shift < fall_index + 2 - LATE_PHASES || last_shift > fall_index + 7 - LATE_PHASES)
            fail($sformatf("the last shift pulse came %0d cycles after scan_en fell", last_shift - fall_index));
        if (toggles[toggles.size() - 2] != last_shift + LATE_PHASES + 5
                || toggles[toggles.size() - 1] != last_shift + LATE_PHASES + 6)
            fail($sformatf("capture pulses %0d and %0d cycles after the last shift pulse, expected %0d and %0d",
                           toggles[toggles.size() - 2] - last_shift, toggles[toggles.size() - 1] - last_shift,
                           LATE_PHASES + 5, LATE_PHASES + 6));
    endtask

    task automatic test_shift();
        watchdog_ns = 100_000.0 * period_ns;
        adc_mode = ADC_PERIODIC;
        wait_cycles(20);
        chip_reset();
        wait_cycles(20);
        expect_reg(REG_ID, CHIP_ID, "ID before test mode");

        park_and_set_test_mode(1'b1);
        scan_in = 8'h55;
        wait_cycles(2);
        phase_toggle_time.delete();
        wait_cycles(20);
        if (phase_toggle_time.size() != 0)
            fail($sformatf("group %0d pulsed in test mode before scan_en rose", SEQUENCER_GROUP));

        shift_and_capture(2500, 1'b1);
        shift_and_capture(2000);
        shift_and_capture(2000);

        park_and_set_test_mode(1'b0);
        scan_in = 8'h00;
        chip_reset();
        wait_cycles(20);
        expect_reg(REG_ID, CHIP_ID, "ID after test mode");
        expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after test mode");

        // BIST cut by test mode
        // The collars hold every macro enable low in test mode, so the writes issued by the BIST during a
        // shift and capture in element 1 are lost and every macro fails. Without chains a shift pulse is
        // a functional clock, so this is judged only where scan_out stayed low through the loads above.
        if (scan_out_changes != 0)
            $display("undercroft_tb: scan_out changed %0d times in test mode, so the BIST cut by test mode is not judged",
                     scan_out_changes);
        else begin
            logic [31:0] value;
            send_bytes(bist_packet());
            wait_cycles(1500);
            park_and_set_test_mode(1'b1);
            wait_cycles(20);
            shift_and_capture(64);
            park_and_set_test_mode(1'b0);
            wait_cycles(2);
            checks_armed = 1'b1;
            value = 32'h0;
            for (int poll = 0; poll < 100 && !value[ST_BIST_DONE]; poll++) begin
                wait_cycles(200);
                reg_read(REG_STATUS, value);
            end
            check_equal("BIST bits of STATUS after a BIST cut by test mode", value & 32'h0E0, 32'h040);
            expect_reg(REG_BIST_RESULT, 32'h3FFF, "BIST_RESULT after a BIST cut by test mode");

            // Unknown addresses one bit away from BIST_RESULT still read 0
            for (int k = 0; k < 8; k++)
                if ((REG_BIST_RESULT ^ (8'h01 << k)) > REG_CLIP_COUNT)
                    expect_reg(REG_BIST_RESULT ^ (8'h01 << k), 32'h0,
                               $sformatf("unknown address 0x%02x with BIST_RESULT set", REG_BIST_RESULT ^ (8'h01 << k)));

            chip_reset();
            wait_cycles(20);
            expect_reg(REG_BIST_RESULT, 32'h0, "BIST_RESULT after the reset that follows the cut BIST");
            expect_reg(REG_STATUS, STATUS_IDLE, "STATUS after the reset that follows the cut BIST");
        end
    endtask

    // CLIP COUNT
    task automatic load_clip_case();
        string path;
        int    lines;

        path = {cases_dir, "/clip/windows.hex"};
        clip_window_count = count_lines(path);
        if (clip_window_count < 2 || clip_window_count > CLIP_WINDOW_LINES) begin
            fail($sformatf("%s has %0d lines, expected 2 to %0d", path, clip_window_count, CLIP_WINDOW_LINES));
            finish_run();
        end
        $readmemh(path, clip_windows, 0, clip_window_count - 1);

        path = {cases_dir, "/clip/expected.hex"};
        lines = count_lines(path);
        if (lines != clip_window_count) begin
            fail($sformatf("%s has %0d lines, expected %0d", path, lines, clip_window_count));
            finish_run();
        end
        $readmemh(path, clip_expected, 0, lines - 1);

        path = {cases_dir, "/clip/samples.hex"};
        lines = count_lines(path);
        if (lines < 1 || lines > CLIP_SAMPLE_LINES) begin
            fail($sformatf("%s has %0d lines, expected 1 to %0d", path, lines, CLIP_SAMPLE_LINES));
            finish_run();
        end
        $readmemh(path, clip_sample_lines, 0, lines - 1);
        clip_samples.delete();
        for (int i = 0; i < lines; i++)
            clip_samples[clip_key(int'(clip_sample_lines[i][63:48]), longint'(signed'(clip_sample_lines[i][47:32])))]
                = clip_sample_lines[i][23:0];
    endtask

    // Expected ERRORS and CLIP_COUNT of a window, after its end or else after its action
    function automatic logic [31:0] clip_expected_errors(int window, bit after_end);
        return after_end ? clip_expected[window][63:32] : clip_expected[window][127:96];
    endfunction

    function automatic logic [31:0] clip_expected_count(int window, bit after_end);
        return after_end ? clip_expected[window][31:0] : clip_expected[window][95:64];
    endfunction

    task automatic expect_clip_errors(int window, bit after_end, string what);
        expect_reg(REG_ERRORS, clip_expected_errors(window, after_end), {"ERRORS ", what});
        if (status[PIN_ERROR] !== 1'b0)
            fail({"status[1] is set ", what});
    endtask

    task automatic expect_clip_registers(int window, bit after_end, string what);
        expect_reg(REG_CLIP_COUNT, clip_expected_count(window, after_end), {"CLIP_COUNT ", what});
        expect_clip_errors(window, after_end, what);
    endtask

    // The first read allowed after a reset, at rx edge target
    task automatic expect_clip_count_at(longint target, int window, string what);
        bit          answered;
        logic [31:0] value;
        probe_read(target, REG_CLIP_COUNT, answered, value);
        if (!answered)
            fail({"the read of CLIP_COUNT in the first rx cycle allowed ", what, " was dropped"});
        else
            check_equal({"CLIP_COUNT ", what}, value, clip_expected_count(window, 1'b0));
        expect_clip_errors(window, 1'b0, what);
    endtask

    task automatic wait_until_cycle(longint target);
        while (cycle < target)
            @(posedge core_clk);
    endtask

    task automatic clip_window_steps(int window, int rx_reset_first, int core_reset_first, inout int delay_register,
                                     inout bit registers_reset);
        int     event_code = clip_event(window);
        longint deadline;
        longint trigger;
        longint sample_zero;
        longint write_end;
        string  what;

        // Start of a run
        if (clip_flag(window, CLIP_RUN_START)) begin
            if (registers_reset) begin
                configure(FILTER_NO_SHIFT);
                delay_register = WINDOW_DELAY;
                registers_reset = 1'b0;
            end
            if (clip_delay(window) != delay_register) begin
                reg_write(REG_WINDOW_DELAY, 32'(clip_delay(window)));
                delay_register = clip_delay(window);
            end
            start_run();
        end

        deadline = cycle + 2 * MIN_PERIOD;
        while (clip_window < window && cycle <= deadline)
            @(posedge core_clk);
        if (clip_window != window) begin
            fail($sformatf("clip window %0d never opened", window));
            finish_run();
        end
        trigger = last_trigger_cycle;
        sample_zero = trigger + window_offset + clip_delay(window) - WINDOW_DELAY;
        wait_until_cycle(sample_zero + CLIP_ACTION_SAMPLE);

        // Action in the middle of the window
        if (clip_flag(window, CLIP_MID_CHECK)) begin
            if (frame_active || tx_in_burst)
                fail($sformatf("a frame is under way in the middle of clip window %0d", window));
            if (event_code inside {CLIP_ERRORS, CLIP_RST_N})
                expect_clip_registers(window - 1, 1'b1, $sformatf("before the action in clip window %0d", window));
        end
        what = $sformatf("in the middle of clip window %0d", window);
        case (event_code)
            CLIP_ERRORS:
                reg_write(REG_ERRORS, 32'hFFFF_FFFF);
            CLIP_WRITE:
                reg_write(REG_CLIP_COUNT, 32'hFFFF_FFFF);
            CLIP_RESET_RX: begin
                reg_write(REG_CONTROL, CONTROL_RUN | RESET_RX);
                write_end = rx_edge;
                expect_clip_count_at(write_end + 1 + rx_reset_first, window, {"after reset_rx ", what});
            end
            CLIP_RESET_ADC: begin
                reg_write(REG_CONTROL, CONTROL_RUN | RESET_ADC);
                write_end = rx_edge;
                expect_clip_count_at(write_end + 1, window, {"after reset_adc ", what});
            end
            CLIP_RESET_CORE: begin
                reset_window = 1'b1;
                reg_write(REG_CONTROL, CONTROL_RUN | RESET_CORE);
                write_end = rx_edge;
                expect_clip_count_at(write_end + 1 + core_reset_first, window, {"after reset_core ", what});
                wait_pin(PIN_RUNNING, 1'b0, 100, "run cleared by reset_core");
                monitor_flush();
                frame_number_known = 1'b0;
                end_reset_window(8);
                clear_run_tracking();
            end
            CLIP_RST_N: begin
                @(posedge core_clk);
                #(0.4 * period_ns);
                pulse_rst_n(16);
                expect_clip_count_at(reset_release_rx_edge + 1 + rx_first_edge, window, {"after rst_n ", what});
                registers_reset = 1'b1;
                delay_register = WINDOW_DELAY;
            end
            CLIP_RUN_CLEARED:
                reg_write(REG_CONTROL, 32'h0);
            default: ;
        endcase
        if (clip_flag(window, CLIP_MID_CHECK) && !(event_code inside {CLIP_RESET_RX, CLIP_RESET_ADC, CLIP_RESET_CORE, CLIP_RST_N}))
            expect_clip_registers(window, 1'b0, what);

        // WINDOW_DELAY for the next window of the run
        if (!clip_ends_run(window) && window + 1 < clip_window_count && clip_delay(window + 1) != delay_register) begin
            reg_write(REG_WINDOW_DELAY, 32'(clip_delay(window + 1)));
            delay_register = clip_delay(window + 1);
        end

        // After the window's end, or where it would have ended
        if (clip_flag(window, CLIP_END_CHECK)) begin
            wait_until_cycle(sample_zero + WINDOW_SAMPLES + CLIP_END_MARGIN);
            if (!clip_ends_run(window) && cycle > trigger + expected_period - 300)
                fail($sformatf("clip window %0d ended too late to be read before the next trigger", window));
            if (frame_active || tx_in_burst)
                fail($sformatf("a frame is under way after clip window %0d", window));
            expect_clip_registers(window, 1'b1, $sformatf("after clip window %0d", window));
        end
    endtask

    task automatic test_clip();
        int          rx_reset_first;
        int          core_reset_first;
        int          first;
        int          delay_register = WINDOW_DELAY;
        bit          registers_reset = 1'b0;
        bit          answered;
        logic [31:0] value;

        watchdog_ns = 4_000_000.0 * period_ns;
        load_clip_case();
        power_up();

        // First packets after the soft resets, with the sequencer stopped
        scan_first_packet(RESET_RX, 24, rx_reset_first);
        reset_window = 1'b1;
        scan_first_packet(RESET_CORE, 24, core_reset_first);
        end_reset_window(8);

        configure(FILTER_NO_SHIFT);
        calibrate_window(window_offset);
        expect_reg(REG_ERRORS, 32'h0100_0000, "ERRORS after the calibration window");

        // rst_n clears the calibration window's count, seen in the first rx cycle allowed
        first = -1;
        for (int delay = 0; delay <= 6 && first < 0; delay++) begin
            @(posedge core_clk);
            #(0.4 * period_ns);
            pulse_rst_n(16);
            probe_read(reset_release_rx_edge + 1 + delay, REG_CLIP_COUNT, answered, value);
            if (answered) begin
                first = delay;
                check_equal("CLIP_COUNT in the first rx cycle allowed after rst_n", value, 32'h0);
            end
            wait_cycles(50);
        end
        if (first < 0)
            fail("no read within 6 rx cycles of the rst_n release was answered");
        else
            rx_first_edge = first;
        expect_reg(REG_ERRORS, 32'h0, "ERRORS after rst_n");
        configure(FILTER_NO_SHIFT);

        // The windows of tests/cases/clip
        result_check = CHECK_NONE;
        clip_window = -1;
        clip_next_first = -1;
        clip_active = 1'b1;
        adc_mode = ADC_CLIP;
        for (int window = 0; window < clip_window_count; window++)
            clip_window_steps(window, rx_reset_first, core_reset_first, delay_register, registers_reset);
        wait_pin(PIN_RUNNING, 1'b0, 2 * MIN_PERIOD, "sequencer stops after the last clip window");
        clip_active = 1'b0;
    endtask

    // SWEEP EDGES
    localparam int          SWEEP_DELAY     = 2047;
    localparam int          SWEEP_PULSES    = 128;
    localparam logic [31:0] FILTER_ESTIMATE = 32'h0100_0000;   // alpha 0 and gain 1, so the result is the estimate
    localparam logic [31:0] FILTER_ZERO     = 32'h0000_0000;   // alpha 0 and gain 0, so every result is 0
    localparam logic [31:0] FILTER_DOUBLE   = 32'h0200_0000;   // alpha 0 and gain 2, so the result is twice the estimate
    localparam int          ADC_RESET_FIRST     = 68;          // phase pulses with reset_adc, every fourth
    localparam int          ADC_RESET_REPEATED  = 100;
    localparam int          ADC_RESET_ABANDONED = 104;
    localparam int          ADC_RESET_COUNT     = 8;
    localparam int          ADC_ABANDON_COUNT   = 140;         // about 2,400 cycles of stall, past the next window

    // Pulse 108 runs at WINDOW_DELAY 2047 and takes reset_adc back to back from 100 cycles into its window until
    // after the next trigger, so its window is abandoned when the scan window opens. Pulse 110 follows at
    // WINDOW_DELAY 0, so its first results come as early as they can behind a late frame. Pulses 108 and 112 have
    // gain 2 and the phase pulses around them gain 1, so a word sent in the frame of another pulse is seen.
    //
    // Back-to-back reset_adc still lets about a quarter of the samples through, so the first result of a window
    // comes within about 60 cycles. For a window with no result within the lag limit, adc_clk is stopped instead,
    // from before pulse 112's window opens to well past the limit, and reset_adc then clears fifo_underflow.
    localparam int HELD_PULSE        = 108;
    localparam int HELD_RESET_LAUNCH = 2147;
    localparam int HELD_RESET_COUNT  = 402;    // one every 30 cycles, the last from 14,177 cycles after the trigger
    localparam int LATE_PULSE        = 112;
    localparam int LATE_STOP_LEAD    = 300;    // cycles before the trigger
    localparam int LATE_STOP_CYCLES  = 5300;
    localparam int LAG_LIMIT         = 4096;
    localparam int LAG_MARGIN        = 40;     // cycles by which the late header may follow the limit

    // FILTER for phase pulse `pulse` of the run, written in the middle of the scan pulse before it
    task automatic sweep_filter_before(int pulse, logic [31:0] filter);
        wait_trigger_of(pulse - 1, (pulse + 1) * MIN_PERIOD);
        wait_cycles(2000);
        reg_write(REG_FILTER, filter);
    endtask

    // reset_adc, with run kept, early in the window of the phase pulse that has just started. The first write's
    // nibbles start launch or launch + 1 cycles after laser_trig is seen high, and on the RTL it is decoded about
    // 37 cycles later (the seventh core_clk edge after E0 of the interface note). Further writes follow back to back.
    task automatic early_adc_resets(int launch, int count);
        send_bytes_at(write_packet(REG_CONTROL, CONTROL_RUN | RESET_ADC), rx_cycle(last_trigger_cycle + launch));
        repeat (count - 1)
            reg_write(REG_CONTROL, CONTROL_RUN | RESET_ADC);
    endtask

    task automatic test_sweeps();
        logic [63:0] words [4];
        logic [31:0] value;
        int          bist_cycles;
        int          first_frame;
        int          frames_before;
        int          frame;
        int          held_frame;
        int          late_frame;
        real         header_cycles;

        watchdog_ns = 1_900_000.0 * period_ns;
        load_sweep_case();
        power_up();
        run_bist(1'b1, bist_cycles);
        for (int line = 0; line < sweep_reference_count; line += 4) begin
            for (int j = 0; j < 4; j++)
                words[j] = sweep_reference_lines[line + j][63:0];
            send_bytes(reference_packet(int'(sweep_reference_lines[line][75:64]), words));
        end
        configure(FILTER_ESTIMATE);
        calibrate_window(window_offset);

        // Frames of the run: 0 until the first sweep's estimates have landed in pulse 66, then the estimates,
        // except in the phase pulses with reset_adc, where the gain is 2 and bursts may come late, and in the
        // frame sent at the lag limit, which is 0. A result of an abandoned window may also be 0, where fusion
        // never wrote it.
        first_frame = expected_frame_number;
        frames_before = frames_done;
        held_frame = first_frame + HELD_PULSE / 2;
        late_frame = first_frame + LATE_PULSE / 2;
        estimate_frames.delete();
        late_frames.delete();
        abandoned_frames.delete();
        frame_notes.delete();
        for (int pulse = 66; pulse < SWEEP_PULSES; pulse += 2) begin
            frame = first_frame + pulse / 2;
            if (frame == held_frame || (pulse >= ADC_RESET_FIRST && pulse <= ADC_RESET_ABANDONED
                                        && pulse % 4 == ADC_RESET_FIRST % 4)) begin
                late_frames[frame] = 1'b1;
                if (pulse == ADC_RESET_ABANDONED || frame == held_frame)
                    abandoned_frames[frame] = 1'b1;
                frame_notes[frame] = $sformatf("pulse %0d, reset_adc early in the window", pulse);
            end else if (frame != late_frame)
                estimate_frames[frame] = 1'b1;
        end
        first_estimate_frame = first_frame + 33;
        frame_notes[first_estimate_frame] = "pulse 66, the estimates of the sweep at WINDOW_DELAY 2047";
        frame_notes[held_frame] = $sformatf("pulse %0d, reset_adc back to back until its window was abandoned", HELD_PULSE);
        frame_notes[held_frame + 1] = $sformatf("pulse %0d, the first after the held window", HELD_PULSE + 2);
        frame_notes[late_frame] = $sformatf("pulse %0d, adc_clk stopped past the lag limit", LATE_PULSE);
        frame_notes[late_frame + 1] = $sformatf("pulse %0d, the first after the frame sent at the lag limit", LATE_PULSE + 2);
        frame_notes[first_frame + SWEEP_PULSES / 2] = "pulse 0 after run was set again";
        frame_notes[first_frame + SWEEP_PULSES / 2 + 1] = "pulse 2 after run was set again";
        result_check = CHECK_SWEEP;

        // First sweep at WINDOW_DELAY 2047, whose scan pulse 31 window ends one cycle before the next sweep's trigger
        reg_write(REG_WINDOW_DELAY, SWEEP_DELAY);
        window_delay_setting = SWEEP_DELAY;
        vector_pulse = -1;
        vector_active = 1'b1;
        adc_mode = ADC_SWEEP;
        start_run();
        sweep_filter_before(64, FILTER_ZERO);

        // Pulse 64 at WINDOW_DELAY 2046, written once scan pulse 63's window is open. The estimates land during
        // its window, and with the sweep's own delay fusion's phase-bin reads and writes fall on the other cycle
        // parity from them, so no shift write would ever wait for the state port.
        wait_cycles(200);
        reg_write(REG_WINDOW_DELAY, SWEEP_DELAY - 1);
        window_delay_setting = SWEEP_DELAY - 1;
        sweep_filter_before(66, FILTER_ESTIMATE);
        reg_write(REG_WINDOW_DELAY, WINDOW_DELAY);
        window_delay_setting = WINDOW_DELAY;

        // reset_adc in every fourth phase pulse from 68, once, decoded about 70 to 97 cycles after the trigger,
        // then from about 73 cycles eight times in pulse 100 and 140 times in pulse 104, whose window is then
        // abandoned. The phase pulse before each carries the estimates at gain 1, so a result sent before it is
        // written differs from the expected one, and a late result sent as 0 does too.
        for (int pulse = ADC_RESET_FIRST; pulse <= ADC_RESET_ABANDONED; pulse += 4) begin
            sweep_filter_before(pulse, FILTER_DOUBLE);
            wait_trigger_of(pulse, 2 * MIN_PERIOD);
            if (pulse < ADC_RESET_REPEATED)
                early_adc_resets(32 + pulse - ADC_RESET_FIRST, 1);
            else
                early_adc_resets(36, pulse == ADC_RESET_REPEATED ? ADC_RESET_COUNT : ADC_ABANDON_COUNT);
            sweep_filter_before(pulse + 2, FILTER_ESTIMATE);
        end

        // Held window, with WINDOW_DELAY 2047 and gain 2 written in the scan pulse before it
        sweep_filter_before(HELD_PULSE, FILTER_DOUBLE);
        reg_write(REG_WINDOW_DELAY, SWEEP_DELAY);
        window_delay_setting = SWEEP_DELAY;
        wait_trigger_of(HELD_PULSE, 2 * MIN_PERIOD);
        early_adc_resets(HELD_RESET_LAUNCH, HELD_RESET_COUNT);
        if (pulse_in_run != HELD_PULSE + 1)
            fail($sformatf("the held window's resets ended in pulse %0d", pulse_in_run));
        reg_write(REG_WINDOW_DELAY, 32'h0);
        window_delay_setting = 0;

        // Gain 1 for the next phase pulse, written well after the held window gave way to this scan pulse's window
        wait_until_cycle(last_trigger_cycle + 4000);
        reg_write(REG_FILTER, FILTER_ESTIMATE);

        // The held frame has ended and the next one's header has gone out. A header is launched one cycle before
        // the host_tx_clk edge that samples it.
        sweep_filter_before(LATE_PULSE, FILTER_DOUBLE);
        if (!frame_zero_results.exists(held_frame) || frame_zero_results[held_frame] == 0)
            fail("no result of the held window was sent as 0, so the window was not abandoned");
        if (frame_start_time.exists(held_frame + 1))
            figure("held_clean_header_after_trigger_cycles",
                   $sformatf("%0.0f", (frame_start_time[held_frame + 1] - run_trigger_time[HELD_PULSE + 2]) / period_ns - 1.0));

        // Window with no result within the lag limit
        wait_until_cycle(last_trigger_cycle + MIN_PERIOD - LATE_STOP_LEAD);
        stop_adc_clock(LATE_STOP_CYCLES);
        if (status[PIN_ERROR] !== 1'b1)
            fail($sformatf("status[1] is low after adc_clk stopped in pulse %0d", LATE_PULSE));
        reg_write(REG_CONTROL, CONTROL_RUN | RESET_ADC);
        sweep_filter_before(LATE_PULSE + 2, FILTER_ESTIMATE);
        if (!frame_start_time.exists(late_frame))
            fail($sformatf("frame %0d has no header by the middle of the next scan pulse", late_frame));
        else begin
            header_cycles = (frame_start_time[late_frame] - run_trigger_time[LATE_PULSE]) / period_ns - 1.0
                            - window_delay_setting;
            figure("held_header_after_window_cycles", $sformatf("%0.0f", header_cycles));
            if (header_cycles < LAG_LIMIT || header_cycles > LAG_LIMIT + LAG_MARGIN)
                fail($sformatf("frame %0d header started %0.0f cycles after its window opened, expected %0d to %0d",
                               late_frame, header_cycles, LAG_LIMIT, LAG_LIMIT + LAG_MARGIN));
        end

        // run cleared in the second sweep's last pulse and set again about 40 cycles after the sequencer stops,
        // while the correlator still works on that sweep
        wait_trigger_of(SWEEP_PULSES - 1, (SWEEP_PULSES - LATE_PULSE) * MIN_PERIOD);
        wait_cycles(2000);
        reg_write(REG_CONTROL, 32'h0);
        start_run();
        wait_trigger_of(2, 6 * MIN_PERIOD);
        reg_write(REG_CONTROL, 32'h0);
        wait_frames(frames_before + SWEEP_PULSES / 2 + 2, 3 * MIN_PERIOD);
        wait_pin(PIN_IDLE, 1'b1, 2000, "idle after the sweeps");
        expect_reg(REG_ERRORS, 32'h0100_0000, "ERRORS after the sweeps, the calibration window clipped");
        reg_read(REG_STATUS, value);
        check_equal("STATUS after the sweeps", value, STATUS_IDLE | 32'h0C0);
        if (frames_done != frames_before + SWEEP_PULSES / 2 + 2)
            fail($sformatf("%0d frames arrived in the sweeps, expected %0d", frames_done - frames_before, SWEEP_PULSES / 2 + 2));
    endtask

    // MAIN
    initial begin : main
        wait (clocks_started);
        void'($value$plusargs("cases=%s", cases_dir));
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test= given");
            finish_run();
        end
        $display("undercroft_tb: test %s, core_clk period %0.2f ns", test_name, period_ns);
        case (test_name)
            "workload":   test_workload();
            "reset_adc":  test_reset_adc();
            "reset_rx":   test_reset_rx();
            "reset_core": test_reset_core();
            "reset_chip": test_reset_chip();
            "packets":    test_packets();
            "busy":       test_busy();
            "bist":       test_bist();
            "shift":      test_shift();
            "phase_ramp": test_phase_ramp();
            "clip":       test_clip();
            "sweeps":     test_sweeps();
            default:      fail({"unknown test ", test_name});
        endcase
        wait_cycles(10);
        finish_run();
    end

endmodule
