{
  "top": "corsica_bpm",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/sram_1p_256x32.sv",
    "build/eco/src/rtl/capture.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/boxcar_channel.sv",
    "build/eco/src/rtl/boxcar.sv",
    "build/eco/src/rtl/calibrate.sv",
    "build/eco/src/rtl/cordic.sv",
    "build/eco/src/rtl/flight.sv",
    "build/eco/src/rtl/energy.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/bus_bridge.sv",
    "build/eco/src/rtl/registers.sv",
    "build/eco/src/rtl/corsica_bpm.sv"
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
      "build/eco/src/tb/ahb_master.sv",
      "build/eco/src/tb/corsica_bpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=commit +then=window512,commit_step,commit_hreset,drain,drain_steps",
      "+test=gaps",
      "+test=energy_edges +then=count_wrap",
      "+test=windows",
      "+test=unwrap +then=extremes",
      "+test=tables +then=spacing,rounding,table_guard",
      "+test=capture +then=wrap",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +verilator+rand+reset+2 +then=reset_flags",
      "+test=registers +then=reset_staging,commit_refusal"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/corsica_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/config.mk",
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
