// Pulse sequencer: laser trigger, step code and capture window timing.
module pulse_sequencer (
    input  logic        clk,
    input  logic        rst_n,            // chip reset
    input  logic        rst_datapath_n,
    input  logic        datapath_stop,    // reset_core pulse, on a core_clk register
    input  logic        test_mode,
    input  logic        run,
    input  logic [15:0] pulse_period,
    input  logic [10:0] window_delay,
    input  logic        hold_off,         // delays a start, never a running sequence
    output logic        laser_trig,
    output logic [5:0]  laser_step,
    output logic        laser_phase,
    output logic        window_start,
    output logic        pulse_is_scan,
    output logic [4:0]  pulse_step,
    output logic [5:0]  pulse_index,
    output logic        sweep_bank,
    output logic        first_phase_pulse,
    output logic        running,
    output logic [15:0] sweep_count
);

    localparam logic [15:0] MINIMUM_PERIOD = 16'd12288;

    logic        laser_phase_q;
    logic        laser_trig_q;
    logic [5:0]  laser_step_q;
    logic        running_q;
    logic [15:0] remaining_q;      // cycles left in the pulse, this one included
    logic [10:0] window_count_q;
    logic        window_start_q;
    logic [5:0]  pulse_index_q;
    logic [15:0] sweep_count_q;
    logic        first_phase_pulse_q;
    logic        pulse_end;
    logic        boundary;
    logic        trigger;
    logic        stop;
    logic [5:0]  next_index;
    logic [5:0]  next_code;
    logic [15:0] period;

    // PULSE BOUNDARY
    assign pulse_end = remaining_q == 16'd1;

    assign boundary = run && (running_q ? pulse_end : !hold_off);

    assign trigger = boundary && !laser_phase_q;

    assign stop = running_q && pulse_end && !run;

    assign next_index = running_q ? pulse_index_q + 6'd1 : 6'd0;

    assign next_code = next_index[0] ? {1'b1, next_index[5:1]} : 6'd0;

    // An even period keeps every trigger on a rising edge of the laser phase.
    assign period = pulse_period < MINIMUM_PERIOD ? MINIMUM_PERIOD : {pulse_period[15:1], 1'b0};

    // LASER OUTPUTS
    // The phase and laser registers stay on the chip reset, because an asynchronous clear at
    // reset_core could cut a trigger or step code in mid-cycle and leave a runt on status[3].
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            laser_phase_q <= 1'b0;
        end else begin
            laser_phase_q <= !laser_phase_q;
        end
    end

    // The laser registers load only while the phase is 0, so they change only as it rises.
    // The two-cycle output constraint on laser_trig and laser_step relies on this, and datapath_stop
    // clears them for reset_core on the same edges. The reset_core write clears run before the
    // datapath reset asserts, so boundary is already held at 0 when the pulse counters clear.
    // They drive their pads with no logic between, and they stay off the scan chains, so test_mode
    // clears them to keep a scan load from firing the laser.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            laser_trig_q <= 1'b0;
            laser_step_q <= '0;
        end else if (test_mode) begin
            laser_trig_q <= 1'b0;
            laser_step_q <= '0;
        end else if (!laser_phase_q) begin
            if (datapath_stop) begin
                laser_trig_q <= 1'b0;
                laser_step_q <= '0;
            end else begin
                laser_trig_q <= boundary;
                if (boundary) begin
                    laser_step_q <= next_code;
                end
            end
        end
    end

    // PULSE COUNTERS
    always_ff @(posedge clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
            running_q           <= 1'b0;
            first_phase_pulse_q <= 1'b0;
        end else if (trigger) begin
            running_q           <= 1'b1;
            first_phase_pulse_q <= !running_q;
        end else if (stop) begin
            running_q           <= 1'b0;
            first_phase_pulse_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
            remaining_q <= '0;
        end else if (trigger) begin
            remaining_q <= period;
        end else if (running_q) begin
            remaining_q <= remaining_q - 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
            pulse_index_q <= '0;
            sweep_count_q <= '0;
        end else if (trigger) begin
            pulse_index_q <= next_index;
            if (next_index == 6'd0) begin
                sweep_count_q <= sweep_count_q + 16'd1;
            end
        end
    end

    // CAPTURE WINDOW
    always_ff @(posedge clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n) begin
            window_count_q <= '0;
            window_start_q <= 1'b0;
        end else if (trigger) begin
            window_count_q <= window_delay;
            window_start_q <= window_delay == 11'd0;
        end else begin
            if (window_count_q != 11'd0) begin
                window_count_q <= window_count_q - 11'd1;
            end
            window_start_q <= window_count_q == 11'd1;
        end
    end

    assign laser_phase       = laser_phase_q;
    assign laser_trig        = laser_trig_q;
    assign laser_step        = laser_step_q;
    assign window_start      = window_start_q;
    assign pulse_index       = pulse_index_q;
    assign pulse_is_scan     = pulse_index_q[0];
    assign pulse_step        = pulse_index_q[5:1];
    assign sweep_bank        = sweep_count_q[0];
    assign sweep_count       = sweep_count_q;
    assign first_phase_pulse = first_phase_pulse_q;
    assign running           = running_q;

endmodule
