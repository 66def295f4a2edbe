{
  "top": "corsica_bpm",
  "files": [
    "build/release14/src/rtl/sync_2ff.sv",
    "build/release14/src/rtl/reset_sync.sv",
    "build/release14/src/rtl/clock_gate.sv",
    "build/release14/src/rtl/sram_2p_512x32.sv",
    "build/release14/src/rtl/sram_1p_256x32.sv",
    "build/release14/src/rtl/capture.sv",
    "build/release14/src/rtl/delay_line.sv",
    "build/release14/src/rtl/boxcar_channel.sv",
    "build/release14/src/rtl/boxcar.sv",
    "build/release14/src/rtl/calibrate.sv",
    "build/release14/src/rtl/cordic.sv",
    "build/release14/src/rtl/flight.sv",
    "build/release14/src/rtl/energy.sv",
    "build/release14/src/rtl/ahb_slave.sv",
    "build/release14/src/rtl/bus_bridge.sv",
    "build/release14/src/rtl/registers.sv",
    "build/release14/src/rtl/corsica_bpm.sv"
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
      "build/release14/src/tb/ahb_master.sv",
      "build/release14/src/tb/corsica_bpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release14/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=commit +then=window512,commit_step,commit_hreset,drain,drain_steps",
      "+test=gaps",
      "+test=energy_edges +then=count_wrap",
      "+test=windows",
      "+test=unwrap +then=extremes,recovery,bound",
      "+test=tables +then=spacing,rounding,table_guard",
      "+test=capture +then=wrap,vector_sequence",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +verilator+rand+reset+2 +then=reset_flags",
      "+test=registers +then=reset_staging,commit_refusal"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release14/src/model/corsica_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "release14/config.mk",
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
