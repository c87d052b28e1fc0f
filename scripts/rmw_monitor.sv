// State memory read-modify-write latency, watched at the macro pins under the top-level testbench.
module rmw_monitor;

    timeunit 1ns;
    timeprecision 1ps;

    undercroft_tb tb ();

    // STATE MACRO PINS
    wire        macro_clock   = tb.dut.u_core.u_state.u_macro.A_CLK;
    wire        macro_enable  = tb.dut.u_core.u_state.u_macro.A_MEN;
    wire        write_enable  = tb.dut.u_core.u_state.u_macro.A_WEN;
    wire        read_enable   = tb.dut.u_core.u_state.u_macro.A_REN;
    wire [9:0]  address       = tb.dut.u_core.u_state.u_macro.A_ADDR;
    wire [63:0] bit_mask      = tb.dut.u_core.u_state.u_macro.A_BM;
    wire        bist_enable   = tb.dut.u_core.u_state.u_macro.A_BIST_EN;

    localparam int LIMIT = 10;

    // CORE CLOCK PERIOD
    // Latencies are counted in core_clk periods measured at the pin, so a gated macro clock would not shorten them.
    realtime core_edge = 0.0;
    realtime period = 0.0;

    always @(posedge tb.core_clk) begin
        if (core_edge > 0.0)
            period = $realtime - core_edge;
        core_edge = $realtime;
    end

    // READS AND WRITES
    realtime read_time [1024];
    bit      read_open [1024];
    int      reads = 0;
    int      fusion_writes = 0;
    int      shift_writes = 0;
    int      shift_writes_between = 0;
    int      writes_without_read = 0;
    int      matched = 0;
    int      minimum = 0;
    int      maximum = 0;
    int      late = 0;
    int      reread = 0;
    int      odd_spacing = 0;
    longint  total = 0;
    int      histogram [0:LIMIT+1];
    int      reports = 0;

    function automatic int cycles_since(realtime start);
        real exact;
        int  whole;
        exact = ($realtime - start) / period;
        whole = int'(exact);        // rounds to the nearest
        if (exact - whole > 0.01 || whole - exact > 0.01)
            odd_spacing++;
        return whole;
    endfunction

    task automatic report(string message);
        if (reports < 20)
            $display("RMW MISS at %0.1f ns: %s", $realtime, message);
        reports++;
    endtask

    always @(posedge macro_clock) begin
        if (bist_enable !== 1'b1 && macro_enable === 1'b1) begin
            if (read_enable === 1'b1 && write_enable !== 1'b1) begin
                reads++;
                if (read_open[address]) begin
                    reread++;
                    report($sformatf("bin %0d read again %0d cycles after a read that was never written back",
                                     address, cycles_since(read_time[address])));
                end
                read_open[address] = 1'b1;
                read_time[address] = $realtime;
            end else if (write_enable === 1'b1 && &bit_mask[47:0]) begin
                fusion_writes++;
                if (!read_open[address]) begin
                    writes_without_read++;
                end else begin
                    int latency;
                    latency = cycles_since(read_time[address]);
                    read_open[address] = 1'b0;
                    matched++;
                    total += latency;
                    if (matched == 1 || latency < minimum)
                        minimum = latency;
                    if (latency > maximum)
                        maximum = latency;
                    histogram[latency > LIMIT ? LIMIT + 1 : latency]++;
                    if (latency > LIMIT) begin
                        late++;
                        report($sformatf("bin %0d written back %0d cycles after its read", address, latency));
                    end
                end
            end else if (write_enable === 1'b1) begin
                shift_writes++;
                if (read_open[address])
                    shift_writes_between++;
            end
        end
    end

    // SUMMARY
    final begin
        int open_late;
        int open_young;
        open_late = 0;
        open_young = 0;
        for (int bin = 0; bin < 1024; bin++) begin
            if (read_open[bin]) begin
                if (cycles_since(read_time[bin]) > LIMIT) begin
                    open_late++;
                    report($sformatf("bin %0d read at %0.1f ns and never written back", bin, read_time[bin]));
                end else begin
                    open_young++;
                end
            end
        end
        $display("RMW period_ns %0.3f", period);
        $display("RMW reads %0d fusion_writes %0d shift_writes %0d", reads, fusion_writes, shift_writes);
        $display("RMW matched %0d min %0d max %0d mean %0.2f", matched, minimum, maximum,
                 matched == 0 ? 0.0 : real'(total) / matched);
        $display("RMW late %0d reread %0d open_late %0d open_young %0d writes_without_read %0d",
                 late, reread, open_late, open_young, writes_without_read);
        $display("RMW shift_writes_between %0d odd_spacing %0d", shift_writes_between, odd_spacing);
        for (int latency = 0; latency <= LIMIT + 1; latency++)
            if (histogram[latency] != 0)
                $display("RMW histogram %0d%s %0d", latency, latency > LIMIT ? "+" : "", histogram[latency]);
        $display("RMW done");
    end

endmodule
