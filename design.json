{
  "top": "undercroft",
  "files": [
    "rtl/adc_front_end.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset_control.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/correlator.sv",
    "rtl/correlator_divider.sv",
    "rtl/correlator_lanes.sv",
    "rtl/correlator_peak.sv",
    "rtl/crc16_byte.sv",
    "rtl/crc8_byte.sv",
    "rtl/fusion.sv",
    "rtl/memory_bist.sv",
    "rtl/packet_decoder.sv",
    "rtl/packet_interface.sv",
    "rtl/packet_receiver.sv",
    "rtl/power_compress.sv",
    "rtl/pulse_sequencer.sv",
    "rtl/reference_loader.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/result_framer.sv",
    "rtl/spectrum_writer.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/sram_sp_1024x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_clock_control.sv",
    "rtl/undercroft.sv",
    "rtl/undercroft_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "host_rx_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "undercroft_tb",
    "files": [
      "tb/undercroft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_adc",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_chip",
      "+test=packets",
      "+test=busy",
      "+test=bist",
      "+test=shift",
      "+test=phase_ramp",
      "+test=clip",
      "+test=sweeps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/undercroft_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlator_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
