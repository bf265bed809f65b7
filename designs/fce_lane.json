{
  "top": "fce_lane",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/fce_reset_sync.sv",
    "rtl/fce_sync.sv",
    "rtl/fce_lane.sv",
    "rtl/fce_lane_add.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_lane_extract.sv",
    "rtl/fce_lane_shift.sv",
    "rtl/fce_lane_slice.sv",
    "rtl/fce_lane_sum.sv",
    "rtl/fce_lane_unpack.sv",
    "rtl/fce_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9804,
      "target_ns": 0.9804
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fce_tb",
    "files": [
      "rtl/fce_order.sv",
      "rtl/fce_order_fifo.sv",
      "rtl/fce_order_first.sv",
      "rtl/fce_order_pick.sv",
      "rtl/fce_order_slots.sv",
      "rtl/fce_sram_64x256.sv",
      "rtl/fce_top.sv",
      "rtl/fce_top_handshake.sv",
      "rtl/fce_top_registers.sv",
      "rtl/fce_top_sequencer.sv",
      "rtl/fce_top_status.sv",
      "rtl/fce_top_table.sv",
      "tb/fce_tb.sv",
      "tb/fce_tb_apb.sv",
      "tb/fce_tb_axi_subordinate.sv",
      "tb/fce_tb_backend.sv",
      "tb/fce_tb_memory.sv",
      "tb/fce_tb_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=basic",
      "+test=formats",
      "+test=cleared",
      "+test=errors",
      "+test=hazard",
      "+test=clk_reset",
      "+test=pclk_reset",
      "+test=regs",
      "+test=workload,rate",
      "+test=basic +seed=2 +ready_percent=30 +read_latency=80 +write_latency=60",
      "+test=basic +seed=3 +case=rgba16f",
      "+test=basic +seed=4 +case=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fce_lane/config.mk",
    "sdc": [
      "constraints/fce_lane.sdc"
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
