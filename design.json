{
  "top": "pipsissewa",
  "files": [
    "rtl/pattern_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/clock_reset.sv",
    "rtl/host_receiver.sv",
    "rtl/fill_decomposer.sv",
    "rtl/shot_queue.sv",
    "rtl/ordering_engine.sv",
    "rtl/distortion_corrector.sv",
    "rtl/output_port.sv",
    "rtl/spi_registers.sv",
    "rtl/pattern_core.sv",
    "rtl/pipsissewa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pipsissewa_tb",
    "files": [
      "tb/pipsissewa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +period_ns=7.5",
      "+test=segments +period_ns=7.5",
      "+test=random +seed=2 +period_ns=7.5",
      "+test=ties +period_ns=7.5",
      "+test=rewrite +period_ns=7.5",
      "+test=stalls +period_ns=7.5",
      "+test=spi +period_ns=7.5",
      "+test=resets +period_ns=7.5",
      "+test=clock_stops +verilator+rand+reset+2 +verilator+seed+13 +period_ns=7.5",
      "+test=startup +period_ns=7.5",
      "+test=small +verilator+rand+reset+2 +verilator+seed+7 +period_ns=7.5",
      "+test=counters +seed=3 +period_ns=7.5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pipsissewa_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
