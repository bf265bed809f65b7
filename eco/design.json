{
  "top": "fce_top",
  "files": [
    "build/eco/src/rtl/fce_pkg.sv",
    "build/eco/src/rtl/fce_reset_sync.sv",
    "build/eco/src/rtl/fce_sync.sv",
    "build/eco/src/rtl/fce_lane.sv",
    "build/eco/src/rtl/fce_lane_add.sv",
    "build/eco/src/rtl/fce_clock_gate.sv",
    "build/eco/src/rtl/fce_lane_extract.sv",
    "build/eco/src/rtl/fce_lane_shift.sv",
    "build/eco/src/rtl/fce_lane_slice.sv",
    "build/eco/src/rtl/fce_lane_sum.sv",
    "build/eco/src/rtl/fce_lane_unpack.sv",
    "build/eco/src/rtl/fce_sram_256x128.sv",
    "build/eco/src/rtl/fce_order.sv",
    "build/eco/src/rtl/fce_order_fifo.sv",
    "build/eco/src/rtl/fce_order_first.sv",
    "build/eco/src/rtl/fce_order_pick.sv",
    "build/eco/src/rtl/fce_order_slots.sv",
    "build/eco/src/rtl/fce_sram_64x256.sv",
    "build/eco/src/rtl/fce_top.sv",
    "build/eco/src/rtl/fce_top_handshake.sv",
    "build/eco/src/rtl/fce_top_registers.sv",
    "build/eco/src/rtl/fce_top_sequencer.sv",
    "build/eco/src/rtl/fce_top_status.sv",
    "build/eco/src/rtl/fce_top_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9804,
      "target_ns": 0.9804
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "build/eco/src/tb/fce_tb.sv",
      "build/eco/src/tb/fce_tb_apb.sv",
      "build/eco/src/tb/fce_tb_axi_subordinate.sv",
      "build/eco/src/tb/fce_tb_backend.sv",
      "build/eco/src/tb/fce_tb_memory.sv",
      "build/eco/src/tb/fce_tb_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=formats",
      "+test=cleared",
      "+test=errors,clear_walk",
      "+test=hazard +case=hazard_rgba8,hazard_rgba16f",
      "+test=clk_reset",
      "+test=pclk_reset,preset_walk,preset_clk_walk",
      "+test=regs",
      "+test=workload",
      "+test=basic +seed=2 +ready_percent=30 +read_latency=80 +write_latency=60",
      "+test=basic +seed=3 +case=rgba16f",
      "+test=basic +seed=4 +case=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fce_lane",
    "fce_order"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fce_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rgba8_kilotile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
