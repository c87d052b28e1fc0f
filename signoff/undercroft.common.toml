include = "signoff/undercroft.limits.toml"
patience = 4

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# TIMING
[timing]
max_slew_ns = 1.0
max_fanout = 8

[[timing.macro_pin]]
name = [
    "u_pad_host_tx_clk/pad",
    "u_pad_host_tx_valid/pad",
    "gen_host_tx_data_pad*/pad",
    "u_pad_laser_trig/pad",
    "gen_laser_step_pad*/pad",
    "gen_status_pad*/pad",
    "gen_scan_out_pad*/pad",
]
reason = "the output pads drive the 5 pF board load, above their Liberty limits of 2.1 pF (16 mA) and 2.6 pF (30 mA) but inside their delay tables, which reach 15 pF and 30 pF"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held in every mode by case analysis; test_mode changes only while core_clk is parked, and scan_en reaches the scan registers only through the test clock controller's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clkrst.u_test_clock.*"]
modes = ["func", "bist"]
reason = "the test clock controller takes rst_n directly; with test_mode low each of its next values equals its reset value, so the release cannot be caught halfway"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clkrst.adc_reset_pulse*", "u_core.u_clkrst.rx_reset_pulse*"]
modes = ["func", "bist"]
reason = "the chip reset and the soft reset pulses of the ADC and receive domains assert each domain's reset synchronizer asynchronously, which releases it on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and rst_n drives every register directly; the tester changes it only while core_clk is parked"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe.u_fifo.wr_pointer*", "u_core.u_afe.u_fifo.rd_pointer*"]
reason = "Gray-coded pointers of the ADC sample FIFO, one bit changing per push or pop; synthesis may keep the top bit in the binary pointer's register, which holds the same value"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pkt.u_byte_fifo.wr_pointer*", "u_core.u_pkt.u_byte_fifo.rd_pointer*"]
reason = "Gray-coded pointers of the packet byte FIFO, one bit changing per push or pop; synthesis may keep the top bit in the binary pointer's register, which holds the same value"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe.overflow_q*"]
reason = "sticky overflow flag of the ADC domain, read as a level in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clkrst.u_adc_reset.u_sync.stage2_q*", "u_core.u_clkrst.u_rx_reset.u_sync.stage2_q*"]
reason = "release of the ADC and receive domain resets, reported to the core as a level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_afe.u_fifo.storage_q*", "u_core.u_pkt.u_byte_fifo.storage_q*"]
reason = "FIFO words are read only behind the synchronized write pointer, so every word is held for at least two reader cycles before it is read"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers and chains are added by the flow after synthesis; the RTL leaves scan_in unread and ties scan_out low, and the flow puts an AND gate with test_mode ahead of each scan_out pad, so scan_out stays low outside test mode; every scan enable comes from the test clock controller's AND gate with test_mode, so test_mode low, as the board ties it in functional use, holds every scan register on its D input"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches that the flow puts where a scan chain passes from one clock root to another; each is open while the launching root's clock is low, so the next root captures the bit of the previous shift edge"

# COVERAGE
[[coverage.exclude]]
module = "correlator"
text = ["if (!shift_valid) begin", "2'b11: begin", "if (queue_count == 2'd1) begin"]
reason = "second entry of the shift queue: estimates leave the peak stage at most once per bin slot (32 cycles at 16 lanes, 16 at 32), while fusion takes the state port only in single cycles at least four apart (the read and the write of a phase-pulse bin, six cycles apart, with bins at least 10 cycles apart), so a shift write waits at most one cycle and no estimate arrives while another waits or is taken"
