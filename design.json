{
  "top": "corsica_bpm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/capture.sv",
    "rtl/delay_line.sv",
    "rtl/boxcar_channel.sv",
    "rtl/boxcar.sv",
    "rtl/calibrate.sv",
    "rtl/cordic.sv",
    "rtl/flight.sv",
    "rtl/energy.sv",
    "rtl/ahb_slave.sv",
    "rtl/bus_bridge.sv",
    "rtl/registers.sv",
    "rtl/corsica_bpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corsica_bpm_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/corsica_bpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=commit +then=window512,commit_step,commit_hreset",
      "+test=gaps",
      "+test=energy_edges",
      "+test=windows",
      "+test=unwrap +then=extremes",
      "+test=tables +then=spacing,rounding",
      "+test=capture +then=wrap",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/corsica_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
