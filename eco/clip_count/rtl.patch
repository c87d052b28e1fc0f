diff --git a/rtl/adc_front_end.sv b/rtl/adc_front_end.sv
index 9fd6054..2215793 100644
--- a/rtl/adc_front_end.sv
+++ b/rtl/adc_front_end.sv
@@ -20,6 +20,9 @@ module adc_front_end (
     output logic        fifo_overflow,
     output logic        fifo_underflow,
     output logic [23:0] window_sample,
+    output logic        window_done,
+    output logic [13:0] window_clipped_samples,
+    output logic [13:0] window_first_clipped,
     output logic        busy
 );
 
@@ -29,6 +32,9 @@ module adc_front_end (
 
     localparam logic [3:0] LAST_POSITION = 4'd9;
     localparam logic [9:0] LAST_BIN = 10'd1023;
+    localparam logic [11:0] CODE_LOW = 12'h800;
+    localparam logic [11:0] CODE_HIGH = 12'h7FF;
+    localparam logic [13:0] NO_CLIP = 14'h3FFF;
 
     function automatic logic [11:0] saturate_12(input logic [12:0] value);
         if (value[12] != value[11]) begin
@@ -157,24 +163,30 @@ module adc_front_end (
     logic [11:0] sample_i_q;
     logic [11:0] sample_q_q;
     logic [23:0] window_sample_q;
+    logic        clip_sample_q;
     logic [12:0] difference_i;
     logic [12:0] difference_q;
+    logic        raw_clipped;
 
     assign difference_i = {raw_q[11], raw_q[11:0]} - {offset_i[11], offset_i};
 
     assign difference_q = {raw_q[23], raw_q[23:12]} - {offset_q[11], offset_q};
 
+    assign raw_clipped = raw_q[11:0] == CODE_LOW || raw_q[11:0] == CODE_HIGH || raw_q[23:12] == CODE_LOW || raw_q[23:12] == CODE_HIGH;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sample_valid_q <= 1'b0;
             sample_first_q <= 1'b0;
             sample_i_q     <= '0;
             sample_q_q     <= '0;
+            clip_sample_q  <= 1'b0;
         end else begin
             sample_valid_q <= raw_valid_q;
             sample_first_q <= raw_first_q;
             sample_i_q     <= saturate_12(difference_i);
             sample_q_q     <= saturate_12(difference_q);
+            clip_sample_q  <= raw_clipped;
         end
     end
 
@@ -256,6 +268,48 @@ module adc_front_end (
         end
     end
 
+    // CLIP COUNT
+    // The running values cover the window up to the last sample added. The register file loads
+    // them in the cycle after the window's last sample, straight from these registers, so no
+    // adder lies on the path across the core.
+    logic [13:0] clip_index_q;    // index in the window of the next sample
+    logic [13:0] clip_running_q;
+    logic [13:0] clip_first_q;
+    logic        clip_done_q;
+    logic [13:0] sample_index;
+    logic [13:0] clipped_samples;
+    logic [13:0] first_clipped;
+
+    assign sample_index = sample_first_q ? 14'd0 : clip_index_q;
+
+    assign clipped_samples = (sample_first_q ? 14'd0 : clip_running_q) + 14'(clip_sample_q);
+
+    assign first_clipped = (sample_first_q || clip_first_q == NO_CLIP) && clip_sample_q ? sample_index : (sample_first_q ? NO_CLIP : clip_first_q);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_index_q   <= '0;
+            clip_running_q <= '0;
+            clip_first_q   <= NO_CLIP;
+        end else if (in_window) begin
+            clip_index_q   <= sample_index + 14'd1;
+            clip_running_q <= clipped_samples;
+            clip_first_q   <= first_clipped;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_done_q <= 1'b0;
+        end else begin
+            clip_done_q <= window_closing;
+        end
+    end
+
+    assign window_done = clip_done_q;
+    assign window_clipped_samples = clip_running_q;
+    assign window_first_clipped = clip_first_q;
+
     // BIN POWER
     // Magnitudes are squared in 7-bit and 8-bit halves, so no stage holds more than an 8x8 product.
     logic [15:0] square_hold_q;
diff --git a/rtl/packet_interface.sv b/rtl/packet_interface.sv
index b45b1f4..c35fde1 100644
--- a/rtl/packet_interface.sv
+++ b/rtl/packet_interface.sv
@@ -33,6 +33,9 @@ module packet_interface (
     input  logic [23:0] correlator_cycles,
     input  logic [23:0] estimate_latency,
     input  logic [23:0] window_sample,
+    input  logic        window_done,
+    input  logic [13:0] window_clipped_samples,
+    input  logic [13:0] window_first_clipped,
     input  logic        laser_phase,
     output logic        run,
     output logic [15:0] pulse_period,
@@ -186,6 +189,9 @@ module packet_interface (
         .correlator_cycles  (correlator_cycles),
         .estimate_latency   (estimate_latency),
         .window_sample      (window_sample),
+        .window_done            (window_done),
+        .window_clipped_samples (window_clipped_samples),
+        .window_first_clipped   (window_first_clipped),
         .run                (run),
         .pulse_period       (pulse_period),
         .window_delay       (window_delay),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 5335941..fd114f3 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,6 +26,9 @@ module register_file (
     input  logic [23:0] correlator_cycles,
     input  logic [23:0] estimate_latency,
     input  logic [23:0] window_sample,
+    input  logic        window_done,
+    input  logic [13:0] window_clipped_samples,
+    input  logic [13:0] window_first_clipped,
     output logic        run,
     output logic [15:0] pulse_period,
     output logic [10:0] window_delay,
@@ -54,6 +57,7 @@ module register_file (
     localparam logic [7:0] ADDRESS_CORR_CYCLES      = 8'h0A;
     localparam logic [7:0] ADDRESS_ESTIMATE_LATENCY = 8'h0B;
     localparam logic [7:0] ADDRESS_WINDOW_SAMPLE    = 8'h0C;
+    localparam logic [7:0] ADDRESS_CLIP_COUNT       = 8'h0D;
 
     localparam logic [31:0] CHIP_ID = 32'h55444153;
 
@@ -140,6 +144,37 @@ module register_file (
         end
     end
 
+    // CLIP COUNT
+    logic [13:0] clipped_samples_q;
+    logic [13:0] first_clipped_q;
+    logic [7:0]  clipped_windows_q;
+    logic [7:0]  clipped_windows_base;
+    logic        window_clipped;
+
+    // A window had a clipped sample exactly when it has a first one.
+    assign window_clipped = window_done && window_first_clipped != 14'h3FFF;
+
+    assign clipped_windows_base = errors_clear ? 8'd0 : clipped_windows_q;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clipped_samples_q <= 14'd0;
+            first_clipped_q <= 14'd0;
+        end else if (window_done) begin
+            clipped_samples_q <= window_clipped_samples;
+            first_clipped_q <= window_first_clipped;
+        end
+    end
+
+    // Unlike the other counters, a window that ends in the cycle of a clear is counted after it.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clipped_windows_q <= 8'd0;
+        end else if (errors_clear || (window_clipped && clipped_windows_q != 8'd255)) begin
+            clipped_windows_q <= clipped_windows_base + 8'(window_clipped);
+        end
+    end
+
     // STATUS PINS
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -167,12 +202,13 @@ module register_file (
             ADDRESS_WINDOW_DELAY:     read_data = {21'd0, window_delay};
             ADDRESS_OFFSET:           read_data = {4'd0, offset_q, 4'd0, offset_i};
             ADDRESS_FILTER:           read_data = {shift_gain, 12'd0, alpha_shift};
-            ADDRESS_ERRORS:           read_data = {8'd0, dropped_reads_q, rejected_q, bad_packets_q};
+            ADDRESS_ERRORS:           read_data = {clipped_windows_q, dropped_reads_q, rejected_q, bad_packets_q};
             ADDRESS_BIST_RESULT:      read_data = {18'd0, bist_result};
             ADDRESS_SWEEP:            read_data = {10'd0, pulse_index, sweep_count};
             ADDRESS_CORR_CYCLES:      read_data = {8'd0, correlator_cycles};
             ADDRESS_ESTIMATE_LATENCY: read_data = {8'd0, estimate_latency};
             ADDRESS_WINDOW_SAMPLE:    read_data = {8'd0, window_sample};
+            ADDRESS_CLIP_COUNT:       read_data = {2'd0, first_clipped_q, 2'd0, clipped_samples_q};
             default:                  read_data = 32'd0;
         endcase
     end
diff --git a/rtl/undercroft_core.sv b/rtl/undercroft_core.sv
index 29dd868..a856dd0 100644
--- a/rtl/undercroft_core.sv
+++ b/rtl/undercroft_core.sv
@@ -128,6 +128,9 @@ module undercroft_core #(
     logic        fifo_underflow;
     logic        front_end_busy;
     logic [23:0] window_sample;
+    logic        window_done;
+    logic [13:0] window_clipped_samples;
+    logic [13:0] window_first_clipped;
 
     adc_front_end u_afe (
         .clk_adc        (clk_adc),
@@ -150,6 +153,9 @@ module undercroft_core #(
         .fifo_overflow  (fifo_overflow),
         .fifo_underflow (fifo_underflow),
         .window_sample  (window_sample),
+        .window_done            (window_done),
+        .window_clipped_samples (window_clipped_samples),
+        .window_first_clipped   (window_first_clipped),
         .busy           (front_end_busy)
     );
 
@@ -412,6 +418,9 @@ module undercroft_core #(
         .correlator_cycles  (correlator_cycles),
         .estimate_latency   (estimate_latency),
         .window_sample      (window_sample),
+        .window_done            (window_done),
+        .window_clipped_samples (window_clipped_samples),
+        .window_first_clipped   (window_first_clipped),
         .laser_phase        (laser_phase),
         .run                (run),
         .pulse_period       (pulse_period),
